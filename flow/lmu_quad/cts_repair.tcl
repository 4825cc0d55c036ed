# Timing repair after the clock tree

source $::env(LMU_HOOKS)/margins.tcl

# Hold repair may use the delay cells and nothing else, in both modes
proc repair_hold_with_delay_cells {} {
    set buffers [get_lib_cells -quiet */sg13g2_buf_*]
    set delay_cells [get_lib_cells */sg13g2_dlygate4sd*]
    set_dont_use $buffers
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    unset_dont_use $buffers
    set_dont_use $delay_cells
}

proc report_stage {title} {
    puts "cts: $title"
    foreach corner {slow fast} {
        puts [format "cts:   %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    }
}

# Read the constraints again with the tree built, so that the port budgets count from the registers'
# mean arrival at every corner
set ::clock_tree_built 1
read_sdc $::env(LMU_FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -clock clk -scenes slow
report_stage "functional mode with the built tree"

# Repair setup to the clock tree stage's margin
set ::env(SETUP_SLACK_MARGIN) [stage_margin clock_tree]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_hold_with_delay_cells
report_stage "functional mode after repair"

# Repair scan shift hold, which the functional mode leaves untimed with scan_en held low
read_sdc $::env(LMU_SHIFT_SDC)
estimate_parasitics -placement
repair_hold_with_delay_cells
report_stage "shift mode after hold repair"

# Return to the functional constraints, which the later stages read
read_sdc $::env(LMU_FUNC_SDC)
detailed_placement
global_connect
estimate_parasitics -placement
report_stage "functional mode after legalization"
report_check_types -max_slew -max_capacitance -max_fanout -violators
