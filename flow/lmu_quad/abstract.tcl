# Partition abstract

# Write one corner a session, since with several corners loaded every view gets the slow clock-to-output.
set view_corner $::env(CORNERS)
set stem $::env(LMU_ABSTRACT_SOURCE)
set views $::env(LMU_VIEWS)
puts "abstract: $stem at the $view_corner corner"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb

# Time a built tree with its own latency, and the routed design with its extracted parasitics
set ::clock_tree_built [expr {![string match 3_* $stem]}]
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
    puts "abstract: reading $stem.spef"
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}

# Drive clk ideally, since the timing model would add the port's driving cell to every arc.
set_drive 0 [get_ports clk]

# Zero the source latency, which the top adds itself.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "abstract: wrote $views/$::env(DESIGN_NAME)_$view_corner.lib"
