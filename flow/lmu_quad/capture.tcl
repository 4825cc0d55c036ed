# Read capture registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(LMU_MACRO_HALO) * $dbu)}]

# Move each read capture register to its SRAM output pin, just outside the halo
# Timing-driven placement pulled them up to 230 um towards their loads, and the SRAM outputs may drive
# only 64 fF. The register's own output drives the long wire instead.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not [lmap pin [[$iterm getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] {}]
        if {[llength $loads] != 1} continue
        set flop [[lindex $loads 0] getInst]
        if {![[$flop getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found x y
        set height [[$flop getMaster] getHeight]
        set y [expr {$north ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
        incr moved
    }
}
puts "capture: $moved read capture registers moved to their SRAM output pins"
