# Routed timing report

set odb [expr {[info exists ::env(LMU_CHECK_ODB)] ? $::env(LMU_CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef [file rootname $odb].spef
set report $::env(REPORTS_DIR)/lmu_routed_timing.rpt
puts "timing: $odb with [file tail $spef]"

# Load the routed design with its extracted parasitics and the tree built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(LMU_FUNC_SDC)
read_spef $spef
set block [ord::get_db_block]
set channel [open $report w]

# Report slack at each corner
foreach corner {slow fast} {
    set line [format "%s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    puts "timing: $line"
    puts $channel $line
}

# Report the registers' clock arrival at each corner, mean and spread
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
    set times [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
    set line [format "%s: clock arrival at %d registers mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" $corner \
        [llength $times] [expr {[dict get $means $corner] * 1e9}] [expr {[lindex $times 0] * 1e9}] \
        [expr {[lindex $times end] * 1e9}] [expr {([lindex $times end] - [lindex $times 0]) * 1e9}]]
    puts "timing: $line"
    puts $channel $line
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set line [format "SRAM clock %s: slow %.3f ns, fast %.3f ns" [get_full_name $pin] \
        [expr {[dict get $arrival clk slow] * 1e9}] [expr {[dict get $arrival clk fast] * 1e9}]]
    puts "timing: $line"
    puts $channel $line
}

# Count cells and utilization without fill
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set delay_cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} continue
    incr cells
    if {[regexp {dlygate} [$master getName]]} { incr delay_cells }
    if {[regexp {^clock_} [$inst getName]]} { incr clock_buffers }
}
set core [$block getCoreArea]
set line [format "%d cells (%d delay cells, %d clock buffers), utilization %.1f%%" $cells $delay_cells $clock_buffers \
    [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]
puts "timing: $line"
puts $channel $line

# Report the reset into the clock gates' enables
# The gated registers take their reset through open gates, so rst_n reaches the gate enables as an
# ordinary path, clocked at the gates and not at the registers that the budget counts from.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports rst_n] -to $gate_enables -scenes $corner -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1]
        set slacks [lsort -real [lmap end $ends {$end slack}]]
        set line [format "%s: rst_n to %d clock gate enables, %s slack %.3f to %.3f ns" $corner [llength $ends] $check \
            [expr {[lindex $slacks 0] * 1e9}] [expr {[lindex $slacks end] * 1e9}]]
        puts "timing: $line"
        puts $channel $line
    }
}

# Report the worst paths at each corner
close $channel
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -format full_clock_expanded -digits 3 >> $report
    report_checks -scenes $corner -path_delay min -format full_clock_expanded -digits 3 >> $report
    report_checks -scenes $corner -path_delay min_max -from [get_ports rst_n] -to $gate_enables \
        -format full_clock_expanded -digits 3 >> $report
}
puts "timing: wrote $report"
