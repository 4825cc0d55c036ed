# Partition abstract

# Write one corner a session, since with several corners loaded every view gets the slow clock-to-output.
set view_corner $::env(CORNERS)
set stem $::env(LMU_ABSTRACT_SOURCE)
puts "abstract: $stem at the $view_corner corner"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Drive clk ideally, since the timing model would add the port's driving cell to every arc.
set_drive 0 [get_ports clk]

# Zero the source latency, which the top adds itself.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "abstract: wrote $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib"
