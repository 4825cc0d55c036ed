# SRAM keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAM rows
set north_y [$core yMin]
set south_y [$core yMax]
set west_x [$core xMax]
set height 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set north_y [expr {max($north_y, [$box yMin])}]
    set south_y [expr {min($south_y, [$box yMin])}]
    set west_x [expr {min($west_x, [$box xMin])}]
    set height [$box getDY]
}

# Keep cells out of a halo on the pin side, out of the gap between the SRAMs of a row and out of the
# pocket west of them. These blockages are made after the stock macro placer, which stops on placement
# blockages.
set halo [expr {round($::env(LMU_MACRO_HALO) * $dbu)}]
foreach row_y [list $north_y $south_y] {
    set low [expr {$row_y == $north_y ? $row_y - $halo : $row_y}]
    set high [expr {$row_y == $north_y ? $row_y + $height : $row_y + $height + $halo}]
    odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high
}
puts "keep-outs: 2 placement blockages cover the SRAM rows and their halos"
