# Gate case: an SRAM moved off its grid

# Shift the first SRAM 6 um west, so that its Metal4 supply pins leave the straps' vias
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set inst [$block findInst [lindex [lsort -dictionary $banks] 0]]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 6000}] $y
$inst setPlacementStatus FIRM
