# Placed timing report

set odb [expr {[info exists ::env(LMU_CHECK_ODB)] ? $::env(LMU_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set report $::env(REPORTS_DIR)/lmu_placed_timing.rpt
puts "timing: $odb at the slow corner"

# Load the placed design with the committed constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]

# Sum up the figures
set wns [sta::worst_slack_scene slow max]
set tns [sta::total_negative_slack_scene_cmd slow max]
set hold [sta::worst_slack_scene fast min]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set summary [format "setup WNS %.3f ns, TNS %.1f ns (slow); hold WNS %.3f ns (fast, ideal clock); %d cells, %.0f um2 cells + %.0f um2 SRAM over %.0f um2 core = %.1f%%" \
    [expr {$wns * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $cells $cell_area $macro_area $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "timing: $summary"
set channel [open $report w]
puts $channel $summary
close $channel

# Report the worst paths by group
proc report_group {report title args} {
    set channel [open $report a]
    puts $channel "\n== $title"
    close $channel
    puts "timing: reporting $title"
    report_checks -scenes slow -path_delay max -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 {*}$args >> $report
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
report_group $report "worst paths" -group_path_count 5
report_group $report "SRAM read into the capture register" -from $srams
report_group $report "into the SRAMs" -to $srams
report_group $report "input ports" -from [all_inputs] -group_path_count 3
report_group $report "output ports" -to [all_outputs] -group_path_count 3

# Count endpoints by setup slack
set channel [open $report a]
puts $channel "\n== endpoints by setup slack (slow)"
set bins {-1.0 -0.5 -0.36 -0.2 0.0 0.3}
foreach bin $bins { set count($bin) 0 }
set above 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} continue
    set placed 0
    foreach bin $bins {
        if {$slack < $bin} { incr count($bin); set placed 1; break }
    }
    if {!$placed} { incr above }
}
foreach bin $bins { puts $channel [format "  below %6.2f ns: %d" $bin $count($bin)] }
puts $channel [format "  at or above %.2f ns: %d" [lindex $bins end] $above]
close $channel
puts "timing: wrote $report"

# Estimate congestion with a trial global route, which is not saved
puts "timing: global routing the placed design for congestion"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/lmu_placed_congestion.rpt -allow_congestion -verbose
set channel [open $report a]
puts $channel "\n== trial global route"
puts $channel "congestion report: $::env(REPORTS_DIR)/lmu_placed_congestion.rpt"
close $channel
