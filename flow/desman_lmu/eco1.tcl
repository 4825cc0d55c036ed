# ECO 1: conflict counters on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO1_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco1.rpt w]

proc note {text} {
  puts "eco1: $text"
  puts $::report $text
  flush $::report
}

# The database keeps brackets inside names escaped, as the netlist's escaped
# identifiers have them.
proc db_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the start database"
  }
  return $inst
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slack_ns {pin kind} {
  set value [get_property [get_pins $pin] $kind]
  return [expr {$value eq "INF" ? "inf" : [format %.3f $value]}]
}

# Time the start with its sign-off extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
foreach {corner spef} $::env(TOP_ECO1_SPEF) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set start_ready [get_property [get_ports cmd_ready] slack_max]
note [format "start: cmd_ready setup slack %.3f ns (slow, sign-off extraction)" $start_ready]

# Record the start
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Take out the fill
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
note "fill cells removed: $fill"

# Keep the start's global route for the incremental one
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set start_pins [$net getName] [lsort $pins]
  }
}
source $::env(TOP_HOOKS)/fastroute.tcl

# Map the patch's boundaries to the start's nets
# The register port's inputs come from nets beside the port: the core reset
# and scan enable as its own access gate and state register take them, the
# stall flag from its register, and the acceptance from the leaf of the
# held command's load tree nearest the port, never from cmd_ready's cone.
set port_nets [dict create]
dict set port_nets rst_n [[[find_inst {u_reg_port/state[1]$_DFF_PN0_}] findITerm RESET_B] getNet]
dict set port_nets scan_en [[[find_inst u_reg_port/u_access_gate/u_cell] findITerm SCE] getNet]
dict set port_nets status_stall [[[find_inst {u_scheduler/status_stall$_DFF_PN0_}] findITerm Q] getNet]

set access_location [centre [find_inst u_reg_port/u_access_gate/u_cell]]
set best inf
foreach inst [$block getInsts] {
  if {![string match u_cmd_port/u_command_gate/u_cell* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - [lindex $access_location 0]) + abs($y - [lindex $access_location 1])}]
  if {$distance < $best} {
    set best $distance
    dict set port_nets command_accepted [[$inst findITerm GATE] getNet]
  }
}
note [format "acceptance from %s, the load tree's leaf nearest the register port (%.0f um)" \
  [[dict get $port_nets command_accepted] getName] [expr {$best / double($dbu)}]]

proc boundary_net {key} {
  set fields [split $key :]
  switch [lindex $fields 1] {
    port {
      set name [lindex $fields 2]
      if {$name eq "clk"} {
        return CLOCK
      }
      if {![dict exists $::port_nets $name]} {
        error "eco1: no start net for the register port's input $name"
      }
      return [dict get $::port_nets $name]
    }
    register {
      set inst [find_inst u_reg_port/[join [lrange $fields 2 end-1] :]]
      return [[$inst findITerm [lindex $fields end]] getNet]
    }
    release {
      # release 1.3's read register input, as its D pin has it
      set q [$::block findNet [db_name "u_reg_port/read_hold\[[lindex $fields 2]\]"]]
      if {$q eq "NULL"} {
        error "eco1: no net u_reg_port/read_hold\[[lindex $fields 2]\]"
      }
      return [[[[driver_iterm $q] getInst] findITerm D] getNet]
    }
  }
  error "eco1: boundary $key not understood"
}

# Build the patch's cells and nets
set channel [open $::env(TOP_ECO1_PATCH)]
set rows [split [read $channel] \n]
close $channel
set new_insts {}
set registers {}
set new_nets [dict create]
set boundary_loads [dict create]
set sinks {}
set clock_pins {}
foreach row $rows {
  if {$row eq "" || [string match #* $row]} {
    continue
  }
  set fields [split $row \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set name [db_name $name]
      # the counters as scan registers, as the floorplan's scan replacement makes every register
      set scan [expr {$master eq "sg13g2_dfrbpq_1"}]
      if {$scan} {
        set master sg13g2_sdfrbpq_1
      }
      set lib_master [[ord::get_db] findMaster $master]
      if {$lib_master eq "NULL"} {
        error "eco1: no master $master"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "eco1: $name is in the start database already"
      }
      set inst [odb::dbInst_create $block $lib_master $name]
      lappend new_insts $inst
      if {$scan} {
        lappend registers $inst
      }
    }
    pin {
      lassign $fields - name pin key
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
      if {[string match new:* $key]} {
        set net_name [db_name [string range $key 4 end]]
        if {![dict exists $new_nets $net_name]} {
          dict set new_nets $net_name [odb::dbNet_create $block $net_name]
        }
        $iterm connect [dict get $new_nets $net_name]
      } else {
        set net [boundary_net $key]
        if {$net eq "CLOCK"} {
          lappend clock_pins $iterm
        } else {
          dict lappend boundary_loads [$net getName] $iterm
        }
      }
    }
    sink {
      lassign $fields - - pin key q_name
      set q [$block findNet [db_name $q_name]]
      if {$q eq "NULL"} {
        error "eco1: no net $q_name"
      }
      set register [[driver_iterm $q] getInst]
      lappend sinks [list $register $pin $key]
    }
  }
}
note "cells added from the patch: [llength $new_insts], [llength $registers] of them counter registers made scan registers; nets: [dict size $new_nets]"

# Change the read register's input
# Each input becomes release 1.3's input ORed with the counters' term, one
# gate a bit beside the register.
set or_master [[ord::get_db] findMaster sg13g2_or2_1]
foreach sink $sinks {
  lassign $sink register pin key
  set iterm [$register findITerm $pin]
  set release [$iterm getNet]
  set index [regsub {.*\\\[([0-9]+)\\\].*} [$register getName] {\1}]
  set gate [odb::dbInst_create $block $or_master "u_reg_port/eco1_read_or_$index"]
  set output [odb::dbNet_create $block "u_reg_port/eco1_read_or_${index}_net"]
  $iterm disconnect
  [$gate findITerm A] connect $release
  [$gate findITerm B] connect [dict get $new_nets [db_name [string range $key 4 end]]]
  [$gate findITerm X] connect $output
  $iterm connect $output
  lappend new_insts $gate
  dict set new_nets [$output getName] $output
}
note "read register inputs given the counters' term through an OR gate each: [llength $sinks]"

# The net of a signal's buffer tree with room for one more load, nearest the
# register port: up through buffers to the tree's root, then down every
# branch.
proc tree_net_with_room {net} {
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best NULL
  set best_distance inf
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_iterm $net]
    if {$driver ne "NULL" && [signal_loads $net] < $::env(TOP_ECO1_FANOUT)} {
      lassign [centre [$driver getInst]] x y
      set distance [expr {abs($x - [lindex $::access_location 0]) + abs($y - [lindex $::access_location 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco1: no net of [$net getName]'s buffer tree has room for a load"
  }
  return $best
}

# Join the boundary loads
# A start net takes at most its fanout limit. Loads past it hang on a new
# buffer beside the net's driver, which the design repair then splits.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffers 0
dict for {name loads} $boundary_loads {
  set net [$block findNet $name]
  set room [expr {$::env(TOP_ECO1_FANOUT) - [signal_loads $net]}]
  if {[llength $loads] <= $room} {
    foreach iterm $loads {
      $iterm connect $net
    }
    note "boundary $name: [llength $loads] loads joined directly"
    continue
  }
  if {$room < 1} {
    set full $name
    set net [tree_net_with_room $net]
    set name [$net getName]
    note "boundary $full: full, its buffer tree's net $name takes the branch"
  }
  set buffer [odb::dbInst_create $block $buffer_master "u_reg_port/eco1_boundary_[incr buffers]"]
  lappend new_insts $buffer
  set branch [odb::dbNet_create $block "u_reg_port/eco1_boundary_[set buffers]_net"]
  dict set new_nets [$branch getName] $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm connect $branch
  }
  note "boundary $name: [llength $loads] loads on buffer [$buffer getName]"
}

# Place the new cells
# Each new cell starts at the mean of the placed cells that it connects to,
# repeated so that the cone settles between its registers; the legalizer then
# finds free sites among the locked start cells.
proc neighbour_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [centre $inst]
  }
}
foreach inst $new_insts {
  dict set placed $inst $access_location
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set mean [neighbour_mean $inst $placed]
    if {$mean ne {}} {
      dict set placed $inst $mean
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Sweep the dead gates
# Only the read register's old inputs lost a load, and each now feeds the new
# term's gate. A driver left without loads would be a dead gate.
set swept 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
      if {[signal_loads [$iterm getNet]] > 0 || [[$iterm getNet] getBTerms] ne ""} {
        incr loaded
      }
    }
  }
  if {$outputs > 0 && $loaded == 0 && [dict get $start_masters [$inst getName]] ne "" &&
      [string match u_reg_port/* [$inst getName]]} {
    note "dead gate [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
    incr swept
  }
}
note "dead gates removed from the register port: $swept"

# Keep free sites beside each new cell (TOP_ECO1_PADDING)
# Unpadded, the patch filled every free site beside the register port, and
# the detailed route of the box still had 415 violations after ten passes
# (trial c5). Two sites at each side spread it into the emptier bins
# around, and the same route fell to 245 after five and none after sixteen
# (trial c6). The counters' group terms keep setup met over the longer wires.
proc pad_new_cells {sites} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_masters [$inst getName]]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  set_placement_padding -instances $cells -left $sites -right $sites
}

# Lock the start cells
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
pad_new_cells $::env(TOP_ECO1_PADDING)
detailed_placement
check_placement -verbose
note "new cells legalized: [llength $new_insts], $::env(TOP_ECO1_PADDING) free sites kept at each side"

# Clock the counters
# The register port's own access gate gives the advance of a gate and its
# leaf buffers: its flops' mean arrival less its clock pin's. Each new gate
# takes the ungated net of the clk tree with fanout to spare whose arrival is
# nearest the port's mean arrival less that advance. Each um of wire to the
# gate counts as TOP_ECO1_CLOCK_WIRE ps of arrival error, for the wire's own
# delay and its load on the tree.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_root_ungated {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the clock port that a clock net comes from, through buffers, inverters and gates
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set port_arrivals {}
set gate_arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $new_insts $inst] >= 0 || ![string match u_reg_port/* $name]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set value [arrival $name/CLK]
  if {![string is double -strict $value] || [clock_port [$clock getNet]] ne "clk"} {
    continue
  }
  lappend port_arrivals $value
  if {[regexp {^u_reg_port/access_} $name]} {
    lappend gate_arrivals $value
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set gate_mean [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
set advance [expr {$gate_mean - [arrival u_reg_port/u_access_gate/u_cell/CLK]}]
set target [expr {$port_mean - $advance}]
note [format "register port: %d clk registers at %.3f ns mean (slow); access gate advance %.3f ns; gate clock target %.3f ns" \
  [llength $port_arrivals] $port_mean $advance $target]

set gates {}
foreach inst $new_insts {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set leaf_master [[ord::get_db] findMaster $::env(TOP_ECO1_CLOCK_LEAF)]
foreach gate $gates {
  lassign [centre $gate] gx gy
  set best {}
  set best_score inf
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[signal_loads $net] >= $::env(TOP_ECO1_FANOUT)} {
      continue
    }
    set pin "[[$driver getInst] getName]/X"
    set value [arrival $pin]
    if {![string is double -strict $value] || ![clock_root_ungated $net]} {
      continue
    }
    lassign [centre [$driver getInst]] x y
    set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
    set score [expr {abs($value - $target) * 1000.0 + $::env(TOP_ECO1_CLOCK_WIRE) * $distance}]
    lappend candidates [list $score [$net getName] $value $distance]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net $value $distance]
    }
  }
  if {$best eq {}} {
    error "eco1: no ungated clk net with room for [$gate getName]"
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
    puts $report [format "  clock net candidate %s: arrival %.3f ns, %.0f um" {*}[lrange $candidate 1 end]]
  }
  lassign $best net value distance
  [$gate findITerm CLK] connect $net
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
  }
  note [format "%s clocked from %s: arrival %.3f ns, %.0f um from the gate, %d loads now" \
    [$gate getName] [$net getName] $value $distance [signal_loads $net]]

  # leaf buffers, one for each group of registers by position
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks_by_row {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks_by_row [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set sinks_by_row [lsort -integer -index 2 [lsort -integer -index 1 $sinks_by_row]]
  set group_size $::env(TOP_ECO1_CLOCK_GROUP)
  set leaves 0
  for {set first 0} {$first < [llength $sinks_by_row]} {incr first $group_size} {
    set group [lrange $sinks_by_row $first [expr {$first + $group_size - 1}]]
    set leaf_name "[file dirname [$gate getName]]/eco1_clock_leaf_[incr leaves]"
    set leaf [odb::dbInst_create $block $leaf_master $leaf_name]
    set leaf_net [odb::dbNet_create $block "${leaf_name}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    lappend new_insts $leaf
    dict set new_nets [$leaf_net getName] $leaf_net
  }
  note "[$gate getName]: $leaves leaf buffers ($::env(TOP_ECO1_CLOCK_LEAF)) of up to $group_size registers"
}

# Restitch the chain that the counters join
# The counters enter the chain at the link into the read register nearest
# their mean position, in nearest-neighbour order from that link's source.
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set mean_x [expr {$sum_x / [llength $registers]}]
set mean_y [expr {$sum_y / [llength $registers]}]
set entry {}
set best inf
foreach sink $sinks {
  set register [lindex $sink 0]
  set scan_in [$register findITerm SCD]
  if {[$scan_in getNet] eq "NULL"} {
    continue
  }
  lassign [centre $register] x y
  set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
  if {$distance < $best} {
    set best $distance
    set entry $register
  }
}
if {$entry eq {}} {
  error "eco1: no read register in a scan chain"
}
set scan_net [[$entry findITerm SCD] getNet]
set source [driver_iterm $scan_net]
lassign [centre [$source getInst]] x y
set left $registers
set order {}
while {[llength $left]} {
  set best_index 0
  set best_distance inf
  set index 0
  foreach inst $left {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  set inst [lindex $left $best_index]
  lappend order $inst
  lassign [centre $inst] x y
  set left [lreplace $left $best_index $best_index]
}
# The chain enters the counters through a buffer of its own, so that hold
# repair can delay the first hop without touching the start's net.
set entry_scan [$entry findITerm SCD]
$entry_scan disconnect
set scan_entry [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "u_reg_port/eco1_scan_entry"]
set net [odb::dbNet_create $block "u_reg_port/eco1_scan_entry_net"]
[$scan_entry findITerm A] connect $scan_net
[$scan_entry findITerm X] connect $net
lassign [centre [$source getInst]] x y
$scan_entry setLocation $x $y
$scan_entry setPlacementStatus PLACED
lappend new_insts $scan_entry
dict set new_nets [$net getName] $net
foreach inst $order {
  [$inst findITerm SCD] connect $net
  set net [[$inst findITerm Q] getNet]
}
$entry_scan connect $net
note "chain restitched: [llength $order] counters between [[$source getInst] getName] and [$entry getName]"

# scan enable of the counters, beside the port's own
foreach inst $registers {
  lappend scan_enables [$inst findITerm SCE]
}
set scan_buffer [odb::dbInst_create $block $buffer_master "u_reg_port/eco1_scan_enable"]
set scan_branch [odb::dbNet_create $block "u_reg_port/eco1_scan_enable_net"]
[$scan_buffer findITerm A] connect [dict get $port_nets scan_en]
[$scan_buffer findITerm X] connect $scan_branch
foreach iterm $scan_enables {
  $iterm connect $scan_branch
}
lassign $access_location x y
$scan_buffer setLocation $x $y
$scan_buffer setPlacementStatus PLACED
lappend new_insts $scan_buffer
dict set new_nets [$scan_branch getName] $scan_branch

# Legalize the clock and scan buffers
pad_new_cells $::env(TOP_ECO1_PADDING)
detailed_placement
check_placement -verbose

# Repair the new and touched nets only
# Every start cell and net is kept as it is, so the repair can size and
# buffer only the patch.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

proc report_whole {title} {
  note "$title"
  foreach corner {slow fast} {
    note [format "  whole top, %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
}

# the pins that end the new and changed paths: every input of a new cell,
# the read register's inputs and the scan entry after the counters
proc new_endpoints {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_masters [$inst getName]] ||
        [regexp {^u_reg_port/read_hold} [$inst getName]] || $inst eq $::entry} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          # one name at a time, so that the escaped brackets reach the timer as they are
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

proc report_new {title} {
  set setup inf
  set hold inf
  foreach pin [new_endpoints] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set setup [expr {min($setup, $value)}]
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set hold [expr {min($hold, $value)}]
    }
  }
  note [format "%s: new paths setup %.3f ns, hold %.3f ns (worst corner); cmd_ready %.3f ns" $title $setup $hold \
    [get_property [get_ports cmd_ready] slack_max]]
  set arrivals {}
  foreach inst $::registers {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  note [format "%s: counter clock arrivals %.3f to %.3f ns, mean %.3f ns (slow); the register port's mean %.3f ns" \
    $title [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $::port_mean]
  return [expr {min($setup, $hold)}]
}

# Extract the routed database in a session of its own and read the result
# for both corners at sign-off's capacitance scale, as the release's routed
# ECO does (eco.tcl).
proc extract {} {
  set odb $::env(RESULTS_DIR)/5_eco1_extract.odb
  set spef $::env(RESULTS_DIR)/5_eco1.spef
  write_db $odb
  exec env TOP_ECO_EXTRACT_ODB=$odb TOP_ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit $::env(TOP_HOOKS)/eco_extract.tcl >@ stdout 2>@ stderr
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "eco1: $spef has no capacitance unit of 1 PF"
  }
  foreach {corner scale} $::env(TOP_ECO_C_SCALE) {
    set scaled $::env(RESULTS_DIR)/5_eco1_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $odb
}

# a net's pins with their cells' places, so that a moved cell's nets count as changed
proc net_pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}

set hold_cells {}
foreach line [split [read [open $::env(TOP_TECH)/hold_cells.txt]] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend hold_cells */[string trim $line]
  }
}
set buffers [get_lib_cells -quiet */sg13g2_buf_*]
set window_nets [dict create]

# the box of every cell that the start lacks, widened by a margin in um
proc new_cells_box {margin} {
  set box {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_masters [$inst getName]]} {
      continue
    }
    set rect [$inst getBBox]
    if {$box eq {}} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
        [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  set pad [expr {int($margin * $::dbu)}]
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]]
}
set round_pins $start_pins
set rerouted [dict create]
estimate_parasitics -placement
report_whole "placed, before repair (placement estimate)"
for {set round 1} {$round <= $::env(TOP_ECO1_ROUNDS)} {incr round} {
  if {$round > 1} {
    set round_pins [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set round_pins [$net getName] [net_pin_list $net]
      }
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst 1
  }
  if {$round == 1} {
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN)
  }
  repair_timing -setup -setup_margin $::env(TOP_ECO1_SETUP_MARGIN) -skip_pin_swap
  set_dont_use $buffers
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
  read_sdc $::env(TOP_SHIFT_SDC)
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
  read_sdc $::env(TOP_FUNC_SDC)
  unset_dont_use $buffers
  set_dont_use [get_lib_cells $hold_cells]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      incr added
    }
  }
  # the start cells stay locked; new cells, resized ones among them, may move
  pad_new_cells $::env(TOP_ECO1_PADDING)
  detailed_placement
  check_placement -verbose
  note "round $round: $added cells added by the repair"

  # route the nets whose pins changed
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne [net_pin_list $net]} {
      dict set rerouted $name 1
      incr changed
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # Route again every net whose global route crosses the patch's box
  # With the start's wires held, the new nets did not fit beside the
  # register port (trial c3: global overflow of 7,073 on Metal2 to Metal5,
  # with detours over u_quad0, and about 7,800 violations left after three
  # passes of detailed routing). The nets in a box around the patch are
  # routed again with it, and listed.
  set box [new_cells_box $::env(TOP_ECO1_REROUTE_MARGIN)]
  set window 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $rerouted $name] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      if {[$rect xMax] >= [lindex $box 0] && [$rect xMin] <= [lindex $box 2] &&
          [$rect yMax] >= [lindex $box 1] && [$rect yMin] <= [lindex $box 3]} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted $name 1
        dict set window_nets $name 1
        incr window
        break
      }
    }
  }
  global_connect
  global_route -allow_congestion -verbose
  note [format "round %d: nets with changed pins routed again: %d; other nets in the box %.0f %.0f %.0f %.0f um: %d" \
    $round $changed {*}[lmap value $box {expr {$value / double($dbu)}}] $window]
  write_db $::env(RESULTS_DIR)/5_eco1_round${round}_groute.odb
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 -verbose 1
  extract
  set worst [report_new "round $round, routed and extracted"]
  report_whole "round $round, routed and extracted"
  if {$worst >= 0} {
    break
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status $inst]} {
    $inst setPlacementStatus [dict get $start_status $inst]
  } else {
    $inst setPlacementStatus PLACED
  }
}

# Free every cell and net again ahead of the antenna repair, which puts its
# diodes on any net of the box that it routed again (run u2 stopped with
# ODB-0373 on a diode for a start net still kept untouched).
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Repair antennas on the new wires
for {set round 1} {$round <= $::env(TOP_ANTENNA_ECO_ROUNDS)} {incr round} {
  set count [check_antennas]
  note "antenna round $round: $count nets break an antenna rule"
  if {$count == 0} {
    break
  }
  repair_antennas $::env(TOP_ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(TOP_ECO_ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_antenna_drc.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) \
    -verbose 1
}
note "nets breaking an antenna rule after the repair: [check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log]"

# Put the fill back
pad_new_cells 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# List what changed against the start
set moved 0
set removed 0
set resized 0
foreach {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$master ni $::env(FILL_CELLS)} {
      incr removed
      puts $report "removed $name $master"
    }
    continue
  }
  if {[[$inst getMaster] getName] ne $master && $master ne "sg13g2_dfrbpq_1"} {
    incr resized
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
}
set untouched {}
foreach name [dict keys $rerouted] {
  if {[dict exists $start_pins $name] && ![dict exists $new_nets $name] && ![dict exists $window_nets $name]} {
    lappend untouched $name
  }
}
set channel [open $::env(REPORTS_DIR)/eco1_rerouted_nets.txt w]
foreach name [lsort [dict keys $window_nets]] {
  puts $channel $name
}
close $channel
note "start nets routed again for room in the patch's box: [dict size $window_nets] (eco1_rerouted_nets.txt)"
note "start cells removed $removed, resized $resized; start nets with changed pins [llength $untouched]"
foreach name [lsort $untouched] {
  puts $report "start net with changed pins $name"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
