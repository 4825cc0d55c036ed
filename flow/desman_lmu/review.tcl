# Placed design review

source $::env(DESIGN_DIR)/spine.tcl

set odb $::env(TOP_REVIEW_ODB)
set report $::env(TOP_REVIEW_REPORT)
set pictures $::env(TOP_REVIEW_PICTURES)
puts "review: $odb at the slow corner"

# load the placed design with the committed functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $report w]

# Write a line to the report and the log.
proc note {channel text} {
  puts $channel $text
  puts "review: $text"
}

# timing summary
set wns [sta::worst_slack_scene slow max]
set tns [sta::total_negative_slack_scene_cmd slow max]
set hold [sta::worst_slack_scene fast min]
set failing 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 0.0} {
    incr failing
  }
}
note $channel [format "setup WNS %.3f ns, TNS %.1f ns, %d failing endpoints (slow); hold WNS %.3f ns (fast, ideal clocks)" \
  [expr {$wns * 1e9}] [expr {$tns * 1e9}] $failing [expr {$hold * 1e9}]]

# cells, area and the fill of the spine and each fence
set geometry [spine_geometry]
lassign [dict get $geometry spine] spine_llx spine_lly spine_urx spine_ury
lassign [dict get $geometry core] - core_lly - core_ury
set spine_area [expr {($spine_urx - $spine_llx - 2 * $::env(PARTITION_KEEPOUT)) * ($core_ury - $core_lly)}]
set cells 0
set cell_area 0.0
set group_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [$group getName]
    set total [expr {[dict exists $group_area $name] ? [dict get $group_area $name] : 0.0}]
    dict set group_area $name [expr {$total + $area}]
  }
}
note $channel [format "%d cells, %.0f um2, spine %.1f%% of %.0f um2" $cells $cell_area \
  [expr {100.0 * $cell_area / $spine_area}] $spine_area]
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set used [expr {[dict exists $group_area [$region getName]] ? [dict get $group_area [$region getName]] : 0.0}]
  note $channel [format "fence %s: %.0f of %.0f um2, %.1f%%" [$region getName] $used $area [expr {100.0 * $used / $area}]]
}
close $channel

# Report the worst paths of a review group.
proc report_group {report title args} {
  set channel [open $report a]
  puts $channel "\n== $title"
  close $channel
  puts "review: reporting $title"
  report_checks -scenes slow -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 {*}$args >> $report
}

report_group $report "worst paths" -group_path_count 5
report_group $report "command pins to H, through the pattern read and the address compares" \
  -from [get_ports {cmd_valid cmd_op* cmd_addr* cmd_mask* cmd_pattern* cmd_tag* cmd_wdata*}] -to [get_cells u_cmd_port/h_*]
report_group $report "H to cmd_ready, through the conflict terms and the pass choice" -to [get_ports cmd_ready]
report_group $report "status to the sequencer" -to [get_ports {status_busy status_stall}]
report_group $report "read return" -to [get_ports {rd_valid rd_tag* rd_data*}]
report_group $report "into the partitions" -to [get_cells u_quad*]
report_group $report "out of the partitions" -from [get_cells u_quad*]

# endpoint slack histogram
set channel [open $report a]
puts $channel "\n== endpoints by setup slack (slow)"
set bins {-1.0 -0.5 -0.36 -0.2 0.0 0.3}
foreach bin $bins {
  set count($bin) 0
}
set above 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e29} {
    continue
  }
  set placed 0
  foreach bin $bins {
    if {$slack < $bin} {
      incr count($bin)
      set placed 1
      break
    }
  }
  if {!$placed} {
    incr above
  }
}
foreach bin $bins {
  puts $channel [format "  below %6.2f ns: %d" $bin $count($bin)]
}
puts $channel [format "  at or above %.2f ns: %d" [lindex $bins end] $above]
close $channel

# Estimate the routing demand (RUDY) tile by tile, and draw it. This needs
# no routing, so it reads even where the global route below takes long.
proc save_demand {pictures} {
  gui::dump_heatmap RUDY ${pictures}_demand.csv
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1600 ${pictures}_demand.png
  puts "review: wrote ${pictures}_demand.png"
}
gui::show "save_demand $pictures" false

# Summarize the demand in the spine, by third of its height, and in the west channel.
set geometry [spine_geometry]
lassign [dict get $geometry spine] spine_llx - spine_urx -
lassign [dict get $geometry west_channel] channel_llx channel_lly channel_urx channel_ury
set third [expr {($core_ury - $core_lly) / 3.0}]
foreach area {north middle south channel} {
  set tiles($area) 0
  set sum($area) 0.0
  set over($area) 0
  set peak($area) 0.0
}
set source [open ${pictures}_demand.csv]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$x > $spine_llx && $x < $spine_urx && $y > $core_lly && $y < $core_ury} {
    set area [expr {$y > $core_ury - $third ? "north" : ($y > $core_lly + $third ? "middle" : "south")}]
  } elseif {$x < $channel_urx && $y > $channel_lly && $y < $channel_ury} {
    set area channel
  } else {
    continue
  }
  incr tiles($area)
  set sum($area) [expr {$sum($area) + $value}]
  set peak($area) [expr {max($peak($area), $value)}]
  if {$value > 100.0} {
    incr over($area)
  }
}
close $source
set channel [open $report a]
puts $channel "\n== routing demand (RUDY), percent of capacity"
foreach area {north middle south channel} {
  note $channel [format "demand %-7s %5d tiles, mean %5.1f%%, peak %5.1f%%, %d tiles over 100%%" $area \
    $tiles($area) [expr {$sum($area) / max(1, $tiles($area))}] $peak($area) $over($area)]
}
close $channel

# Route globally with the flow's layer settings and map the overflow. The
# clock nets are not buffered before the tree: mark them special for this
# session, so that the router leaves them out as the tree will replace them.
set clock_nets 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {CLK GCLK} && ![$net isSpecial]} {
      $net setSpecial
      incr clock_nets
    }
  }
}
puts "review: $clock_nets clock nets left out of the global route"
source $::env(FASTROUTE_TCL)
set congestion [file rootname $report]_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion

# Count the congested global cells in the spine and in the west channel.
lassign [dict get $geometry west_channel] channel_llx channel_lly channel_urx channel_ury
set in_spine 0
set in_channel 0
set elsewhere 0
# The router writes the report only where it leaves overflow.
set lines {}
if {[file exists $congestion]} {
  set source [open $congestion]
  set lines [split [read $source] \n]
  close $source
} else {
  puts "review: no congestion report, so the global route left no overflow"
}
foreach line $lines {
  if {![regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$x >= $spine_llx && $x <= $spine_urx} {
    incr in_spine
  } elseif {$x >= $channel_llx && $x <= $channel_urx && $y >= $channel_lly && $y <= $channel_ury} {
    incr in_channel
  } else {
    incr elsewhere
  }
}
set channel [open $report a]
note $channel "congested global cells: $in_spine in the spine, $in_channel in the west channel, $elsewhere elsewhere"
close $channel

# picture of the global route's congestion
proc save_congestion {pictures} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 1600 ${pictures}_congestion.png
  puts "review: wrote ${pictures}_congestion.png"
}
gui::show "save_congestion $pictures" false
puts "review: wrote $report"
