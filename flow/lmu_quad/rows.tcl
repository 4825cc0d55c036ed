# Row cuts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find how far the SRAM rows stand from the west edge of the core
set west_x [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set west_x [expr {min($west_x, [[$inst getBBox] xMin])}] }
}
set pocket [expr {double($west_x - [$core xMin]) / $dbu}]

# Cut the rows beside the SRAMs back to the core edge and across the gap between them, and a halo deep on
# the pin side. No cell goes there, and rails left in those pockets would reach no TopMetal1 strap.
set halo_x [expr {max($pocket, 20.0)}]
cut_rows -halo_width_x $halo_x -halo_width_y $::env(LMU_MACRO_HALO)
puts [format "rows: cut %.2f um beside and %s um below or above each SRAM" $halo_x $::env(LMU_MACRO_HALO)]
