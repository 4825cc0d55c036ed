# Netlist and estimated parasitics of a placed database

set odb $::env(VIEW_ODB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Load the database with slow-corner cells
puts "views: reading $odb"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [split [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : ""}]] {
    if {$lib ne ""} { read_liberty $lib }
}
read_db $odb
source $::env(VIEW_RC)

# Write the estimate and the netlist
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
write_verilog $::env(VIEW_NETLIST)
puts "views: wrote $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
