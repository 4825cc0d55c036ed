# Routed ECO

# Runs ahead of the filler cells on the routed database: the last setup,
# hold and clock fanout misses are repaired with the extracted parasitics,
# the new and resized cells are legalized with every other cell locked, and
# only the nets that they touch are routed again.
source $::env(TOP_HOOKS)/latency.tcl
source $::env(TOP_HOOKS)/clock_fanout.tcl
set block [ord::get_db_block]

proc eco_report {title} {
  puts "eco: $title"
  foreach corner {slow fast} {
    puts [format "eco:   %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }
}

# Extract the routed database in a session of its own and read the result
# for both corners: extract_parasitics rewrites the wires that it works on,
# and the router then stopped on them with DRT-1010 (t17). The timer gets no
# wire parasitics from extract_parasitics alone.
proc extract {} {
  set odb $::env(RESULTS_DIR)/5_eco_extract.odb
  set spef $::env(RESULTS_DIR)/5_eco.spef
  write_db $odb
  exec env TOP_ECO_EXTRACT_ODB=$odb TOP_ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit $::env(TOP_HOOKS)/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $odb
}

# Time the routed design with the tree built and extracted wires
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
extract
eco_report "routed"

# Keep the nets of the block's ports and of the partitions' pins as routed,
# with the cells on them: rerouted after an ECO, their wires to the edge
# pins stopped the router with DRT-1010 (t17).
proc keep_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    return 0
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  return 1
}
set kept 0
foreach bterm [$block getBTerms] {
  incr kept [keep_net [$bterm getNet]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      incr kept [keep_net [$iterm getNet]]
    }
  }
}
puts "eco: $kept port and partition nets kept as routed"

# Note every cell as it is, to find what the ECO adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Note every net's pins, to find the nets whose pins the ECO changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Split clock nets over the fanout limit
set split [split_clock_fanout $::env(TOP_CLOCK_FANOUT)]
global_connect
puts "eco: $split clock nets split to at most $::env(TOP_CLOCK_FANOUT) sinks"
extract

# Repair design rules, setup and hold
repair_design
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -max_iterations $::env(TOP_REPAIR_ITERATIONS) \
  -skip_pin_swap -skip_buffer_removal
set buffers [get_lib_cells -quiet */sg13g2_buf_*]
set delay_cells [get_lib_cells */sg13g2_dlygate4sd*]
set_dont_use $buffers
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
read_sdc $::env(TOP_SHIFT_SDC)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
read_sdc $::env(TOP_FUNC_SDC)
unset_dont_use $buffers
set_dont_use $delay_cells
eco_report "repaired, before legalization"

# Legalize the new and changed cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized, [check_placement -verbose] placement violations"

# Route the touched nets again
# Every net of a new or changed cell and every net whose pins changed.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $nets $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
puts "eco: [dict size $nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) -verbose 1

# Repair the antennas that the route left, with diodes, and route again
if {[repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) -verbose 1
}
check_antennas
extract
eco_report "after the ECO"
report_partition_balance "after the ECO"
