# Supply feed points for sign-off

# Prints the [power] sources of signoff/desman_lmu.toml: both ends of each
# TopMetal2 strap, at the east and west die edges, where a chip grid joins
# the block. Run on a database with the power grid:
#   openroad -exit flow/desman_lmu/supply_sources.tcl (with TOP_SOURCES_ODB set)
read_db $::env(TOP_SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu) + 1.0}]
set east [expr {[$die xMax] / double($dbu) - 1.0}]

puts "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $west $y] [format {["TopMetal2", %.2f, %.2f]} $east $y]
    }
  }
  puts "sources.$name = \[\n  [join [lsort -dictionary $points] ",\n  "]\n\]"
}
