# Spine floorplan geometry

# Round a length up or down to a multiple of a pitch.
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Return the partition boxes, the spine and the channels in microns as a
# dict of {llx lly urx ury}. The figures come from the lmu_quad master and
# the flow settings alone, so every stage measures the same floorplan.
# The east pair stays on the vertical track pitch (0.48 um) and the north
# pair on the horizontal one (0.42 um), so that the pins of every copy sit
# on the top's tracks: the spine grows and the channel shrinks by less than
# one pitch for it.
proc spine_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster lmu_quad]
  set quad_width [expr {[$master getWidth] / double($dbu)}]
  set quad_height [expr {[$master getHeight] / double($dbu)}]

  set west_x $::env(PARTITION_EDGE_GAP_X)
  set south_y $::env(PARTITION_EDGE_GAP_Y)
  set east_x [expr {$west_x + [snap_up [expr {$quad_width + $::env(SPINE_WIDTH)}] 0.48]}]
  set north_y [expr {$south_y + [snap_down [expr {$quad_height + $::env(PARTITION_CHANNEL)}] 0.42]}]
  set east_end [expr {$east_x + $quad_width}]
  set north_end [expr {$north_y + $quad_height}]

  # The core ends on whole sites and rows at or beyond the outer partition edges.
  set core_urx [expr {$west_x + [snap_up [expr {$east_end - $west_x}] 0.48]}]
  set core_ury [expr {$south_y + [snap_up [expr {$north_end - $south_y}] 3.78]}]
  set die_urx [expr {$core_urx + $west_x}]
  set die_ury [expr {$core_ury + $south_y}]

  dict set geometry die [list 0 0 $die_urx $die_ury]
  dict set geometry core [list $west_x $south_y $core_urx $core_ury]
  dict set geometry u_quad0 [list $west_x $north_y [expr {$west_x + $quad_width}] $north_end]
  dict set geometry u_quad1 [list $west_x $south_y [expr {$west_x + $quad_width}] [expr {$south_y + $quad_height}]]
  dict set geometry u_quad2 [list $east_x $north_y $east_end $north_end]
  dict set geometry u_quad3 [list $east_x $south_y $east_end [expr {$south_y + $quad_height}]]
  dict set geometry spine [list [expr {$west_x + $quad_width}] 0 $east_x $die_ury]
  dict set geometry west_channel [list 0 [expr {$south_y + $quad_height}] [expr {$west_x + $quad_width}] $north_y]
  dict set geometry east_channel [list $east_x [expr {$south_y + $quad_height}] $die_urx $north_y]
  return $geometry
}

# Return the group of the fence that the spine's rows hold at a point, in
# database units, after moving the point sideways onto the spine and up or
# down into the core: a cell or pin beside a partition belongs to the fence
# that faces it. Return NULL where no fence lies.
proc fence_group_at {x y} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  if {![llength $regions]} {
    return NULL
  }
  set low inf
  set high -inf
  foreach region $regions {
    foreach boundary [$region getBoundaries] {
      set low [expr {min($low, [$boundary xMin])}]
      set high [expr {max($high, [$boundary xMax] - 1)}]
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, $low), $high)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  foreach region $regions {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# Legalize inside the fences. Where the legalizer finds no site for a cell
# in its fence (DPL-0016 or DPL-0017), the fences are released, as they are
# ahead of the tree in any case (cts_prepare.tcl), and every cell is
# legalized where it stands.
proc legalize_in_fences {stage} {
  if {![catch {detailed_placement} message]} {
    return
  }
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    puts "$stage: legalization in the fences stopped ($message); fence [$group getName] released,\
      [llength $members] cells"
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  detailed_placement
}
