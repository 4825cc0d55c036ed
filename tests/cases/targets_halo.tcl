# Targets case: a cell inside an SRAM halo

# Move one flop just below a north SRAM, between its pins and the centre band
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set sram [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[regexp {sdfrbpq} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$sram xMin] + 10000}] [expr {[$sram yMin] - 3780}]
        break
    }
}
