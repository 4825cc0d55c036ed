# Balanced fanout trees for the pattern table's read selects

# cmd_pattern selects the pattern table's read: cmd_pattern[2] alone
# reaches about 2,000 gate inputs. The repairs of placement, tree and
# global route buffer such a net one chain of fanout buffers at a time,
# and t21's routed tree of cmd_pattern[2] was 13 buffers deep (1.8 ns at
# the slow corner) where fanout 8 needs 4. Here every leaf below the
# port buffer (gates, and the inverters, whose outputs get trees of their
# own) is hung again on a tree built top down by bisection of the leaves'
# locations, at most 8 loads a buffer, with insert_buffer, which keeps
# the repair's estimate in step. The old buffers are then left without
# loads, and eliminate_dead_logic removes them.

proc fanout_tree_leaves {net} {
  set leaves {}
  set inverters {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        continue
      }
      lappend leaves $iterm
      if {[string match sg13g2_inv_* $master]} {
        lappend inverters $inst
      } elseif {[$inst findITerm CLK] eq "NULL"} {
        lappend gates $inst
      }
    }
  }
  return [list $leaves $inverters $gates]
}

# Where a leaf's pin is: a partition's pin lies up to a partition's height
# from the instance's origin, which is where t27's tree of access_addr[3]
# placed u_quad2's and u_quad3's cfg_lane[0] (y 936 and 11 um) and so
# hung them on one buffer with pattern table inputs at y 1,259 to 1,293 um:
# 636 fF of wire, and -0.544 ns at sign-off.
proc fanout_tree_where {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

# Split the leaves into at most COUNT groups of about equal size, each
# half along the longer side of its box
proc fanout_tree_split {leaves count} {
  if {$count <= 1 || [llength $leaves] <= 1} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  foreach iterm $leaves {
    lassign [fanout_tree_where $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 0 : 1}]
  set keyed {}
  foreach iterm $leaves {
    lappend keyed [list [lindex [fanout_tree_where $iterm] $index] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low / $count))}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [fanout_tree_split [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# The span of a group of leaves: the half perimeter of their box, in
# database units
proc fanout_tree_span {leaves} {
  set xs {}
  set ys {}
  foreach iterm $leaves {
    lassign [fanout_tree_where $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut LEAVES in two along the longer side of their box, where the two
# halves' spans add up to the least: a far cluster of leaves (partition
# pins, say) then goes apart from the rest, where a cut at the median would
# keep it with half of them.
proc fanout_tree_cut {leaves} {
  set xs {}
  set ys {}
  foreach iterm $leaves {
    lassign [fanout_tree_where $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 0 : 1}]
  set keyed {}
  foreach iterm $leaves x $xs y $ys {
    lappend keyed [list [expr {$index == 0 ? $x : $y}] $x $y $iterm]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set count [llength $sorted]
  # spans of every prefix and every suffix
  set low {}
  set lo_x1 {}; set lo_x2 {}; set lo_y1 {}; set lo_y2 {}
  foreach item $sorted {
    lassign $item - x y
    if {$lo_x1 eq ""} {
      lassign [list $x $x $y $y] lo_x1 lo_x2 lo_y1 lo_y2
    } else {
      set lo_x1 [expr {min($lo_x1, $x)}]
      set lo_x2 [expr {max($lo_x2, $x)}]
      set lo_y1 [expr {min($lo_y1, $y)}]
      set lo_y2 [expr {max($lo_y2, $y)}]
    }
    lappend low [expr {$lo_x2 - $lo_x1 + $lo_y2 - $lo_y1}]
  }
  set high {}
  set hi_x1 {}; set hi_x2 {}; set hi_y1 {}; set hi_y2 {}
  foreach item [lreverse $sorted] {
    lassign $item - x y
    if {$hi_x1 eq ""} {
      lassign [list $x $x $y $y] hi_x1 hi_x2 hi_y1 hi_y2
    } else {
      set hi_x1 [expr {min($hi_x1, $x)}]
      set hi_x2 [expr {max($hi_x2, $x)}]
      set hi_y1 [expr {min($hi_y1, $y)}]
      set hi_y2 [expr {max($hi_y2, $y)}]
    }
    lappend high [expr {$hi_x2 - $hi_x1 + $hi_y2 - $hi_y1}]
  }
  set high [lreverse $high]
  set best 1
  set best_sum ""
  for {set cut 1} {$cut < $count} {incr cut} {
    set sum [expr {[lindex $low [expr {$cut - 1}]] + [lindex $high $cut]}]
    if {$best_sum eq "" || $sum < $best_sum} {
      set best $cut
      set best_sum $sum
    }
  }
  set leaves_sorted [lmap item $sorted {lindex $item 3}]
  return [list [lrange $leaves_sorted 0 [expr {$best - 1}]] [lrange $leaves_sorted $best end]]
}

# Where TOP_ECO_FANOUT_SPREAD is set (um), the groups of one level are cut
# further, the widest first, while a group spans more than that and the
# level has fewer than FANOUT groups. The tree sized its levels by count
# alone: on t28 the first level of access_addr[3]'s tree had two buffers,
# one of which (a sg13g2_buf_8) drove 551 fF to loads from the partition
# pins at y 508 um to the pattern table at y 1,293 um.
proc fanout_tree_spread {groups fanout limit} {
  while {[llength $groups] < $fanout} {
    set worst -1
    set worst_span 0
    set index 0
    foreach group $groups {
      if {[llength $group] > 1} {
        set span [fanout_tree_span $group]
        if {$span > $worst_span} {
          set worst $index
          set worst_span $span
        }
      }
      incr index
    }
    if {$worst < 0 || $worst_span <= $limit} {
      break
    }
    set groups [lreplace $groups $worst $worst {*}[fanout_tree_cut [lindex $groups $worst]]]
  }
  return $groups
}

# Drive LEAVES from NET through a tree of at most FANOUT loads a buffer
proc fanout_tree_build {net leaves fanout master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set built 0
  # groups of at most fanout^levels leaves, so that no level is wasted
  set count_all [llength $leaves]
  set span $fanout
  while {$span * $fanout < $count_all} {
    set span [expr {$span * $fanout}]
  }
  set groups [expr {($count_all + $span - 1) / $span}]
  set split [fanout_tree_split $leaves $groups]
  if {[info exists ::env(TOP_ECO_FANOUT_SPREAD)] && $::env(TOP_ECO_FANOUT_SPREAD) ne ""} {
    set split [fanout_tree_spread $split $fanout [expr {$::env(TOP_ECO_FANOUT_SPREAD) * $dbu}]]
  }
  foreach group $split {
    if {[llength $group] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [fanout_tree_where $iterm] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $group]
    set location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]]
    set name "fanout_tree_[incr ::fanout_tree_index]"
    set pins [lmap iterm $group {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins -load_pins_on_diff_nets \
      -location $location -buffer_name $name -net_name "${name}_net"
    incr built
    # insert_buffer can number the names that it is given: find the
    # buffer as the new driver of the group
    set buffer ""
    foreach iterm [[[lindex $group 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $master} {
      error "fanout_tree: insert_buffer left [[lindex $group 0] getInst] without a new $master"
    }
    if {$count > $fanout} {
      incr built [fanout_tree_build [[$buffer findITerm X] getNet] $group $fanout $master]
    }
  }
  return $built
}

# A register far from its tree drives the wire to the tree's first
# buffers itself: on t25, access_addr[3] (sg13g2_sdfrbpq_2) took 0.88 ns
# to drive 235 fF from the register port at mid-height to the pattern
# table in the north band. When the leaves' centre lies more than
# TOP_ECO_FANOUT_NEAR um from the register, a TOP_ECO_FANOUT_ROOT_BUFFER
# beside the register drives that wire. Returns 1 for a buffer, else 0.
proc fanout_tree_root_buffer {net leaves} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set sx 0
  set sy 0
  foreach iterm $leaves {
    lassign [fanout_tree_where $iterm] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $leaves]
  lassign [$driver getLocation] x0 y0
  set distance [expr {(abs(double($sx) / $count - $x0) + abs(double($sy) / $count - $y0)) / $dbu}]
  if {$distance <= $::env(TOP_ECO_FANOUT_NEAR)} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set master $::env(TOP_ECO_FANOUT_ROOT_BUFFER)
  set name "fanout_root_[incr ::fanout_tree_index]"
  insert_buffer -buffer_cell $master -net [$net getName] -load_pins $loads \
    -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] -buffer_name $name -net_name "${name}_net"
  set buffer ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $master} {
    error "fanout_tree: insert_buffer left [$driver getName] without a root $master"
  }
  puts [format "fanout_tree: %s drives its tree %.0f um away through %s" [$driver getName] $distance [$buffer getName]]
  return 1
}

# An inverter that drives a tree of its own moves to the centre of that
# tree's leaves where it stands more than TOP_ECO_FANOUT_MOVE um from it
# (empty: none moves). On f1's
# route the inverter of cmd_pattern[2] stood at the table's south-west
# corner, 1,070 um from the pin and about 500 um from the selects that it
# drives, so that the select ran there and back through five buffers of
# its trees (0.58 ns from the port buffer to the inverter). A moved cell is
# noted in ::fanout_tree_moved: the ECO legalizes it with the new cells
# and routes its nets again. Gates are left where they are, since their
# other inputs can come from trees already built.
proc fanout_tree_move {inst} {
  if {![info exists ::env(TOP_ECO_FANOUT_MOVE)] || $::env(TOP_ECO_FANOUT_MOVE) eq ""} {
    return 0
  }
  if {[$inst getName] in $::fanout_tree_moved} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} {
    return 0
  }
  set leaves [lindex [fanout_tree_leaves $output] 0]
  if {[llength $leaves] == 0} {
    return 0
  }
  set sx 0
  set sy 0
  foreach iterm $leaves {
    lassign [fanout_tree_where $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $leaves]
  set x1 [expr {int(double($sx) / $count - [[$inst getMaster] getWidth] / 2)}]
  set y1 [expr {int(double($sy) / $count - [[$inst getMaster] getHeight] / 2)}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$distance <= $::env(TOP_ECO_FANOUT_MOVE)} {
    return 0
  }
  $inst setLocation $x1 $y1
  $inst setPlacementStatus PLACED
  lappend ::fanout_tree_moved [$inst getName]
  puts [format "fanout_tree: %s (%s) moved %.0f um to the centre of its %d leaves (%.1f, %.1f)" [$inst getName] \
    [[$inst getMaster] getName] $distance $count [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  return 1
}

# The register port's read address (access_addr) selects the table's
# other read port in the same way.
#
# Below the trees, the decoder's gates drive the word selects, and the
# repairs chain those nets the same way: t23's worst path ran from
# access_addr[3] through a nand2 into three sg13g2_buf_2 fanout buffers in
# a row (1.2 ns). The outputs of the gates that a tree drives get trees of
# their own, DEPTH gate levels down (inverters do not count as a level).
#
# fanout_tree NAMES FANOUT MASTER DEPTH: NAMES are ports or register name
# patterns. Returns the number of buffers built.
proc fanout_tree {ports fanout master {depth 0}} {
  set block [ord::get_db_block]
  if {![info exists ::fanout_tree_index]} {
    set ::fanout_tree_index 0
  }
  set ::fanout_tree_done [dict create]
  if {![info exists ::fanout_tree_moved]} {
    set ::fanout_tree_moved {}
  }
  # insert_buffer legalizes each buffer, which needs the placer set up; the
  # check itself can fail on the early clock's buffers, not legal yet
  catch {check_placement}
  set built 0
  foreach port $ports {
    # A port's tree starts below its port buffer, a register's at its Q
    # roots as pairs of a net and its gate level
    set roots {}
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend roots [list [$output getNet] 0]
        }
      }
    } else {
      foreach inst [$block getInsts] {
        if {[string match $port [$inst getName]]} {
          set output [$inst findITerm Q]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend roots [list [$output getNet] 0]
          }
        }
      }
    }
    if {[llength $roots] == 0} {
      error "fanout_tree: no port or register matches $port"
    }
    while {[llength $roots] > 0} {
      lassign [lindex $roots 0] root level
      set roots [lrange $roots 1 end]
      # a gate that two trees drive is rebuilt once
      if {[dict exists $::fanout_tree_done [$root getName]]} {
        continue
      }
      dict set ::fanout_tree_done [$root getName] 1
      lassign [fanout_tree_leaves $root] leaves inverters gates
      # Inverters, whose outputs get trees of their own, stand where the
      # placement left them for the old trees; they move first, so that this
      # tree reaches them where they will stand.
      foreach inverter $inverters {
        fanout_tree_move $inverter
      }
      # An inverter drives a tree of its own, and so hangs on the root
      # itself rather than on a leaf of the root's tree: on f1's route with
      # the inverters moved, cmd_pattern[2]'s inverter stood three buffers
      # down its port's tree (0.51 ns from the port buffer), ahead of the
      # four levels of its own.
      if {[info exists ::env(TOP_ECO_FANOUT_INVERTERS_ON_ROOT)] && $::env(TOP_ECO_FANOUT_INVERTERS_ON_ROOT)} {
        set kept {}
        foreach iterm $leaves {
          if {[$iterm getInst] in $inverters} {
            if {[$iterm getNet] ne $root} {
              $iterm disconnect
              $iterm connect $root
            }
          } else {
            lappend kept $iterm
          }
        }
        set leaves $kept
      }
      if {[llength $leaves] > $fanout} {
        set count [fanout_tree_build $root $leaves $fanout $master]
        puts "fanout_tree: $port, [$root getName] (level $level): [llength $leaves] loads on $count new buffers"
        incr built $count
        if {$level == 0 && $bterm eq "NULL"} {
          incr built [fanout_tree_root_buffer $root $leaves]
        }
      }
      foreach inverter $inverters {
        set output [[$inverter findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend roots [list $output $level]
        }
      }
      if {$level < $depth} {
        foreach gate $gates {
          foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend roots [list [$iterm getNet] [expr {$level + 1}]]
            }
          }
        }
      }
    }
  }
  return $built
}
