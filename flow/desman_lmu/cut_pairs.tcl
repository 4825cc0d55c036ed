# Cut pairs of different nets

# cut boxes of a net's routed vias on one cut layer
proc net_cuts {net layer} {
  set cuts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $cuts
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# pairs of cuts of different signal nets whose gaps in x and in y are both at most limit (dbu)
proc close_cut_pairs {block layer limit} {
  set grid [expr {10 * $limit}]
  array set buckets {}
  set cuts {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach cut [net_cuts $net $layer] {
      set entry [concat [list [$net getName]] $cut]
      lappend buckets([expr {[lindex $cut 0] / $grid}],[expr {[lindex $cut 1] / $grid}]) $entry
      lappend cuts $entry
    }
  }
  set pairs {}
  foreach cut $cuts {
    lassign $cut name x0 y0 x1 y1
    set column [expr {$x0 / $grid}]
    set row [expr {$y0 / $grid}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists buckets($key)]} {
          continue
        }
        foreach other $buckets($key) {
          lassign $other other_name ox0 oy0 ox1 oy1
          if {[string compare $other_name $name] <= 0} {
            continue
          }
          set gap_x [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
          set gap_y [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
          if {$gap_x <= $limit && $gap_y <= $limit} {
            lappend pairs [list $name $other_name $gap_x $gap_y [lrange $other 1 end]]
          }
        }
      }
    }
  }
  return $pairs
}

# Magic reads each via layer of the kit by closing gaps of up to 0.22 um between cuts, which merges a
# via array into one contact, so two nets whose cuts stand at the rule's minimum of 0.22 um extract
# as one and sign-off's LVS reports a short. Reroute one net of each such pair with its cut site
# blocked, then route once more without the blockages. A new cut on a pin beside a blockage can stay
# the router's last violation until the blockage is gone, so the blocked pass stops after five
# iterations.
proc repair_cut_pairs {layers limit_um iterations} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set limit [ord::microns_to_dbu $limit_um]
  set blockages {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    foreach pair [close_cut_pairs $block $layer $limit] {
      lassign $pair keep move gap_x gap_y cut
      puts [format "cut_pairs: %s cuts of %s and %s %.3f um apart in x and %.3f um in y, rerouting %s" $layer_name \
                $keep $move [ord::dbu_to_microns $gap_x] [ord::dbu_to_microns $gap_y] $move]
      lappend blockages [odb::dbObstruction_create $block $layer {*}$cut]
      set wire [[$block findNet $move] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  if {[llength $blockages] == 0} {
    puts "cut_pairs: no cuts of different nets within $limit_um um"
    return
  }
  detailed_route -droute_end_iter 5 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_cut_pairs_drc.rpt -droute_end_iter $iterations -verbose 1

  # check every layer again
  foreach layer_name $layers {
    set left [llength [close_cut_pairs $block [$tech findLayer $layer_name] $limit]]
    if {$left > 0} {
      error "cut_pairs: $left pairs of $layer_name cuts of different nets within $limit_um um remain"
    }
  }
  puts "cut_pairs: every pair rerouted"
}
