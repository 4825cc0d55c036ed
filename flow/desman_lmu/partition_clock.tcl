# Partition clock tree

# The tree builder takes the four partition clock pins as macro sinks, with
# the clock gates, and clusters each partition pin with gates under one
# leaf buffer. The delay buffers that it adds to balance a leaf's gates
# would then set the partition's latency, each partition's differently.
#
# build_partition_clock takes the four pins off the builder's leaves and
# drives them from a tree of their own, which is symmetric as the
# floorplan is: one buffer at the centre of the four pins, one above each
# pair on the spine's axis, at the pair's pin height, and one leaf buffer
# in the spine inset from each pin. The east and west branches of a pair
# are mirror images, and the north and south branches are equal in length.
# The tree taps the output of the clock root buffer, and delay buffers
# between the tap and the centre buffer set its latency, so that the
# partitions' registers (clock pin plus the view's insertion delay) lie
# TOP_QUAD_CLOCK_OFFSET ns from the mean of the top's registers at the slow
# corner, as the placement estimate gives it.

proc partition_clock_arrival {quads corner} {
  set times {}
  foreach quad $quads {
    set pin [sta::find_pin $quad/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [expr {[dict get $arrival clk $corner] * 1e9}]
  }
  return $times
}

proc partition_clock_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output
    } elseif {[$mterm getSigType] eq "SIGNAL"} {
      $iterm connect $input
    }
  }
  return $output
}

proc build_partition_clock {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TOP_QUAD_CLOCK_BUFFER)]
  if {$master eq "NULL"} {
    error "partition clock: no master $::env(TOP_QUAD_CLOCK_BUFFER)"
  }
  set inset [expr {$::env(TOP_QUAD_CLOCK_INSET) * $dbu}]
  set quads {u_quad0 u_quad1 u_quad2 u_quad3}

  # The tap: the output of the buffer on the clock port's net that roots
  # the builder's tree above u_quad0
  set port_net [[$block findBTerm clk] getNet]
  set net [[[$block findInst u_quad0] findITerm clk] getNet]
  set tap ""
  for {set level 0} {$level < 64 && $tap eq ""} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      break
    }
    if {[$input getNet] eq $port_net} {
      set tap $net
    }
    set net [$input getNet]
  }
  if {$tap eq ""} {
    error "partition clock: no buffer on the clock port's net found above u_quad0/clk"
  }
  puts "partition clock: tap [$tap getName]"

  # Take the pins off the builder's leaves
  set pins {}
  foreach quad $quads {
    set iterm [[$block findInst $quad] findITerm clk]
    set leaf [$iterm getNet]
    $iterm disconnect
    lassign [$iterm getAvgXY] - x y
    dict set pins $quad [list $iterm $x $y]
    set sinks 0
    foreach other [$leaf getITerms] {
      if {[$other isInputSignal]} { incr sinks }
    }
    puts "partition clock: $quad/clk at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um taken off [$leaf getName], which keeps $sinks sinks"
    if {$sinks == 0} {
      error "partition clock: [$leaf getName] is left without a sink"
    }
  }

  # Place the tree on the pins' geometry: west u_quad0 and u_quad1, east
  # u_quad2 and u_quad3, north u_quad0 and u_quad2, south u_quad1 and u_quad3
  lassign [lrange [dict get $pins u_quad0] 1 2] west_x north_y
  lassign [lrange [dict get $pins u_quad3] 1 2] east_x south_y
  foreach {quad x y} [list u_quad1 $west_x $south_y u_quad2 $east_x $north_y] {
    lassign [lrange [dict get $pins $quad] 1 2] px py
    if {$px != $x || $py != $y} {
      error "partition clock: $quad/clk at ($px, $py) breaks the floorplan's symmetry"
    }
  }
  set centre_x [expr {($west_x + $east_x) / 2.0}]
  set centre_y [expr {($north_y + $south_y) / 2.0}]
  set half [expr {[$master getWidth] / 2.0}]
  set centre_net [partition_clock_buffer $block $master quad_clock_centre [expr {$centre_x - $half}] $centre_y $tap]
  foreach {side y pair} [list north $north_y {u_quad0 u_quad2} south $south_y {u_quad1 u_quad3}] {
    set pair_net [partition_clock_buffer $block $master quad_clock_$side [expr {$centre_x - $half}] $y $centre_net]
    foreach quad $pair {
      lassign [dict get $pins $quad] iterm px
      set x [expr {$px < $centre_x ? $px + $inset : $px - $inset - [$master getWidth]}]
      set leaf_net [partition_clock_buffer $block $master quad_clock_$quad $x $y $pair_net]
      $iterm connect $leaf_net
    }
  }
  global_connect

  # Delay buffers between the tap and the centre buffer, one at a time,
  # while the partitions' registers come earlier than the target by more
  # than half the last buffer's delay
  set centre_input [[$block findInst quad_clock_centre] findITerm A]
  set offset $::env(TOP_QUAD_CLOCK_OFFSET)
  set step 0.1
  set delays 0
  while 1 {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] - - means
    set target [expr {[dict get $means slow] * 1e9 + $offset - [partition_insertion slow]}]
    set times [partition_clock_arrival $quads slow]
    set mean [expr {[tcl::mathop::+ {*}$times] / 4.0}]
    if {$delays > 0} {
      set step [expr {$mean - $last}]
    }
    puts [format "partition clock: %d delay buffers, clock pins %s ns, target %.3f ns" $delays \
      [join [lmap time $times {format %.3f $time}] " "] $target]
    if {$target - $mean <= $step / 2.0 || $delays >= $::env(TOP_QUAD_CLOCK_DELAYS)} {
      break
    }
    # the new buffer goes between the tap and the centre buffer's input
    set input [$centre_input getNet]
    $centre_input disconnect
    set output [partition_clock_buffer $block $master quad_clock_delay_[incr delays] \
      [expr {$centre_x - $half}] [expr {$centre_y + $delays * 4 * $dbu}] $input]
    $centre_input connect $output
    global_connect
    set last $mean
  }
  if {$target - $mean > $step / 2.0} {
    puts [format "partition clock: %d delay buffers leave the pins %.3f ns before the target" $delays \
      [expr {$target - $mean}]]
  }
  return $delays
}
