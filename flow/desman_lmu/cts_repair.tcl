# Timing repair after the clock tree

source $::env(TOP_HOOKS)/margins.tcl
source $::env(TOP_HOOKS)/latency.tcl
source $::env(TOP_HOOKS)/clock_fanout.tcl
source $::env(TOP_HOOKS)/buffer_chains.tcl
source $::env(TOP_HOOKS)/partition_clock.tcl

# Hold repair may use the delay cells and nothing else, in both modes.
# The delay cells that hold repair may insert, as the technology set-up lists them
proc hold_cell_list {} {
  set channel [open $::env(TOP_TECH)/hold_cells.txt]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} { lappend names */[string trim $line] }
  }
  close $channel
  if {![llength $names]} { error "hold_cells.txt lists no cell" }
  return [get_lib_cells $names]
}

proc repair_hold_with_delay_cells {} {
  set buffers [get_lib_cells -quiet */sg13g2_buf_*]
  set delay_cells [hold_cell_list]
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
  unset_dont_use $buffers
  set_dont_use $delay_cells
}

proc report_stage {title} {
  puts "cts: $title"
  foreach corner {slow fast} {
    puts [format "cts:   %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }
}

# Take off the clock gates' early clock of placement, which would keep the
# clock ideal below each gate.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
unset_clock_latency [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK || lib_pin_name == GCLK"]

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean arrival at every corner.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
report_partition_balance "tree as built"
puts "cts: [build_partition_clock] delay buffers ahead of the partition clock tree"
report_partition_balance "with the partition clock tree"
report_stage "functional mode with the built tree"
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[info exists ::env(TOP_TREE_ONLY)] && $::env(TOP_TREE_ONLY)} {
  puts "cts: stopping after the tree (TOP_TREE_ONLY)"
  exit 0
}

# Split the clock nets over the fanout limit before any repair: t16 was
# routed with 10 tree buffers driving 16 sinks.
puts "cts: [split_clock_fanout $::env(TOP_CLOCK_FANOUT)] clock nets split to at most $::env(TOP_CLOCK_FANOUT) sinks"
puts "cts: [buffer_far_clock_sinks $::env(TOP_CLOCK_FAR_SINK) $::env(TOP_CLOCK_FAR_BUFFER)] buffers beside far clock sinks"
global_connect
estimate_parasitics -placement
report_partition_balance "after the fanout split"

# Fanout and slew of the nets that the clock gate clones added to, the
# scan enable above all: free scan_en for the design repair, since the
# functional constraints hold it constant, which hides its loads (t13 left
# the clones' scan enables at a slew of 4.8 ns against 2.5).
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

# Repair setup to the clock tree stage's margin, then hold with delay cells.
set ::env(SETUP_SLACK_MARGIN) [stage_margin clock_tree]
# The enables of some clock gates miss by more than repair can mend (the
# return port's output gate above all), and repair would spend hours on
# them: bound its iterations.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $::env(TOP_REPAIR_ITERATIONS) -verbose
puts "cts: [remove_rebuffer_chains] chained rebuffer cells removed"
estimate_parasitics -placement
repair_hold_with_delay_cells
report_stage "functional mode after repair"

# Repair scan shift hold, which the functional mode leaves untimed with
# scan_en held low: above all the step from each top segment into its
# partition chain, which has no lockup latch.
read_sdc $::env(TOP_SHIFT_SDC)
estimate_parasitics -placement
repair_hold_with_delay_cells
report_stage "shift mode after hold repair"

# Return to the functional constraints, which the later stages read.
read_sdc $::env(TOP_FUNC_SDC)
detailed_placement
global_connect
estimate_parasitics -placement
report_stage "functional mode after legalization"

# Legalizing some 2,000 hold cells moved their neighbours, which took
# setup from -0.14 to -0.75 ns (t13): repair setup once more, without
# giving back hold, and legalize the few new cells.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $::env(TOP_REPAIR_ITERATIONS) -verbose
puts "cts: [remove_rebuffer_chains] chained rebuffer cells removed"
detailed_placement
global_connect
estimate_parasitics -placement
report_partition_balance "after repair"
report_stage "functional mode after the second repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
