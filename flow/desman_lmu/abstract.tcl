# Top abstract

# Write one corner a session: with several corners loaded, every view gets
# the slow corner's clock-to-output.
set view_corner $::env(CORNERS)
set views $::env(TOP_VIEWS)
puts "abstract: 6_final at the $view_corner corner"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the routed design with its tree and this corner's own extraction
# The sign-off run extracts each corner with its own capacitance scale. The
# flow's extraction at the nominal rules made every corner's view alike.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set spef $::env(TOP_VIEW_SPEF)
if {![file exists $spef]} {
  error "abstract: no extraction of 6_final for the $view_corner corner at $spef; run the top's sign-off first"
}
set channel [open $spef]
set head [read $channel 2000]
close $channel
if {![regexp {\*DESIGN "([^"]+)"} $head -> spef_design] || $spef_design ne $::env(DESIGN_NAME)} {
  error "abstract: $spef is not an extraction of $::env(DESIGN_NAME)"
}
puts "abstract: reading $spef"
read_spef $spef

# Drive the clocks ideally, since the timing model would add the port's
# driving cell to every arc, and leave the source latency to the chip.
set_drive 0 [get_ports {clk reg_clk}]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "abstract: wrote $views/$::env(DESIGN_NAME)_$view_corner.lib"
