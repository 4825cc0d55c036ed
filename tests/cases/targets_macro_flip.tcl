# Targets case: a north SRAM mirrored like the south row

# Mirror the first north SRAM in place
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        set moved [$inst getBBox]
        $inst setLocation [expr {$x + [$box xMin] - [$moved xMin]}] [expr {$y + [$box yMin] - [$moved yMin]}]
        $inst setPlacementStatus FIRM
        break
    }
}
