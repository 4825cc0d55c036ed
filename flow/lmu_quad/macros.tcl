# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the banks in lane order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "macros: expected 4 SRAMs, found [llength $banks]" }

# Place two rows flush with the east corners of the core
# Lanes 0 and 1 go north in R0 and lanes 2 and 3 south in MX, west to east, so that the pins on each
# SRAM's long edge face the centre band. The west side stays free for the logic that meets the pins.
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site [expr {round(0.48 * $dbu)}]
set gap [expr {round(20.0 * $dbu) / $site * $site}]
set east_x [expr {([$core xMax] - $width - [$core xMin]) / $site * $site + [$core xMin]}]
set west_x [expr {$east_x - $gap - $width}]
set west_x [expr {($west_x - [$core xMin]) / $site * $site + [$core xMin]}]
set north_y [expr {[$core yMax] - $height}]
set south_y [$core yMin]
set spots [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $south_y MX] [list $east_x $south_y MX]]

foreach name $banks spot $spots {
    lassign $spot x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.2f %.2f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
