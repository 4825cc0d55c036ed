# Placement regions

source $::env(DESIGN_DIR)/spine.tcl

set geometry [spine_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the cell that drives a net, or nothing.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# collect the register port, reset synchronizer and status cells for the west region
set west {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $::env(TOP_WEST_UNITS)} {
    lappend west $inst
  }
}
foreach port {status_busy status_stall} {
  lappend west [net_driver [[$block findBTerm $port] getNet]]
}
# Drop empty and repeated entries, keeping the database's order: sorted
# as handles (lsort -unique), the cells joined the group in the order of
# their memory addresses, and two runs of one commit from different
# folders placed the top differently.
set unique {}
set seen [dict create]
foreach inst $west {
  if {$inst eq {} || [dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  lappend unique $inst
}
set west $unique

# collect the north cluster: command port, pattern table, scheduler, forward stages and return port
set cluster {}
set upper {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $::env(TOP_CLUSTER_UNITS) && $inst ni $west} {
    if {$unit in $::env(TOP_UPPER_UNITS)} {
      lappend upper $inst
    } else {
      lappend cluster $inst
    }
  }
}

set west_area 0.0
foreach inst $west {
  set west_area [expr {$west_area + [cell_area $inst]}]
}
set cluster_area 0.0
foreach inst $cluster {
  set cluster_area [expr {$cluster_area + [cell_area $inst]}]
}
set upper_area 0.0
foreach inst $upper {
  set upper_area [expr {$upper_area + [cell_area $inst]}]
}
set west_area [expr {$west_area / $dbu / $dbu}]
set cluster_area [expr {$cluster_area / $dbu / $dbu}]
set upper_area [expr {$upper_area / $dbu / $dbu}]
puts [format "regions: cluster %d cells %.0f um2 below %d cells %.0f um2, west %d cells %.0f um2" \
  [llength $cluster] $cluster_area [llength $upper] $upper_area [llength $west] $west_area]

# Keep both regions off the partition edges, where the spine meets the partition pins.
lassign [dict get $geometry spine] spine_llx spine_lly spine_urx spine_ury
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
lassign [dict get $geometry west_channel] - channel_lly - channel_ury
set keepout $::env(PARTITION_KEEPOUT)
set left [expr {$core_llx + [snap_up [expr {$spine_llx + $keepout - $core_llx}] 0.48]}]
set right [expr {$core_llx + [snap_down [expr {$spine_urx - $keepout - $core_llx}] 0.48]}]
set top $core_ury

# The west region is TOP_WEST_WIDTH um wide at the spine's west edge, at
# its own utilization. TOP_WEST_ALIGN places it: "channel" centres it on
# the west channel's mouth, where the register port's pins are; "upper"
# centres it on the band of TOP_UPPER_UNITS along the north edge. On t26
# every failing register endpoint ran from the register port's
# access_addr through the pattern table in that band and back into
# read_hold, crossing the distance between the two twice; the register
# side's own paths run at 25 MHz.
set west_width $::env(TOP_WEST_WIDTH)
set west_height [expr {$west_area / ($::env(TOP_WEST_UTILIZATION) / 100.0) / $west_width}]
set west_urx [expr {$core_llx + [snap_up [expr {$left + $west_width - $core_llx}] 0.48]}]

# Give the cluster one rectangle east of the west region, from the north
# edge down as far as its utilization needs: the global placer confines a
# group to the bounding box of its region, so a fence that wrapped around
# the west region would let cluster cells into it.
#
# The units of TOP_UPPER_UNITS take a band of their own along the north
# edge, above the rest of the cluster. In t20 the pattern table sank to the
# south end of the single fence, 1.2 mm from the pattern select pins, and
# its reads into the held command missed setup by up to 0.23 ns.
set cluster_width [expr {$right - $west_urx}]
set upper_height 0.0
if {[llength $upper] > 0} {
  set upper_height [snap_up [expr {$upper_area / ($::env(TOP_CLUSTER_UTILIZATION) / 100.0) / $cluster_width}] 3.78]
}
set upper_bottom [expr {$top - $upper_height}]
set cluster_height [snap_up [expr {$cluster_area / ($::env(TOP_CLUSTER_UTILIZATION) / 100.0) / $cluster_width}] 3.78]
set bottom [expr {$upper_bottom - $cluster_height}]
if {$bottom < $core_lly} {
  error "regions: the spine cannot hold the cluster at $::env(TOP_CLUSTER_UTILIZATION)%"
}

switch $::env(TOP_WEST_ALIGN) {
  channel {
    set west_middle [expr {($channel_lly + $channel_ury) / 2.0}]
  }
  upper {
    set west_middle [expr {($upper_bottom + $top) / 2.0}]
    # keep the region inside the core
    set west_middle [expr {min($west_middle, $top - $west_height / 2.0 - 3.78)}]
  }
  default {
    error "regions: TOP_WEST_ALIGN is $::env(TOP_WEST_ALIGN), not channel or upper"
  }
}
set west_lly [expr {$core_lly + [snap_down [expr {$west_middle - $west_height / 2.0 - $core_lly}] 3.78]}]
set west_ury [expr {$core_lly + [snap_up [expr {$west_middle + $west_height / 2.0 - $core_lly}] 3.78]}]
if {$west_ury > $top} {
  set west_ury [expr {$core_lly + [snap_down [expr {$top - $core_lly}] 3.78]}]
}
set west_box [list $left $west_lly $west_urx $west_ury]
set cluster_boxes [list [list $west_urx $bottom $right $upper_bottom]]
set fence_area [expr {$cluster_width * ($cluster_height + $upper_height)}]

# Create one exclusive region and group for each set of cells.
proc make_fence {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] llx lly urx ury
    odb::dbBox_create $region $llx $lly $urx $ury
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  foreach box $boxes {
    puts [format "regions: %s box (%.2f %.2f) (%.2f %.2f)" $name {*}$box]
  }
}

make_fence north_cluster $cluster_boxes $cluster
if {[llength $upper] > 0} {
  make_fence upper_cluster [list [list $west_urx $upper_bottom $right $top]] $upper
}
make_fence register_port [list $west_box] $west

# Give every other cell whose neighbours all lie in one fence to that fence:
# the tie cells on the reset pins of flops without a reset, above all. Left
# out, the placer would gather them outside the fences.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ![[$neighbour getMaster] isBlock]} {
        lappend groups [$neighbour getGroup]
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $inst
    incr joined
  }
}
puts "regions: $joined cells joined the fence of their neighbours"
puts [format "regions: cluster fence %.0f um2 at %.0f%%, down to y %.2f of %.2f" \
  $fence_area [expr {100.0 * ($cluster_area + $upper_area) / $fence_area}] $bottom $top]
puts [format "regions: west region %.2f x %.2f um at %.0f%%" [expr {$west_urx - $left}] \
  [expr {$west_ury - $west_lly}] [expr {100.0 * $west_area / (($west_urx - $left) * ($west_ury - $west_lly))}]]
