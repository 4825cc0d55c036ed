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

# collect the register port, reset and status cells for the west region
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmu_quad"} {
    lappend west [net_driver [[$inst findITerm rst_n] getNet]]
  }
}
set west [lsort -unique [lsearch -all -inline -not -exact $west {}]]

# collect the north cluster: command port, pattern table, scheduler, forward stages and return port
set cluster {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $::env(TOP_CLUSTER_UNITS) && $inst ni $west} {
    lappend cluster $inst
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
set west_area [expr {$west_area / $dbu / $dbu}]
set cluster_area [expr {$cluster_area / $dbu / $dbu}]
puts [format "regions: cluster %d cells %.0f um2, west %d cells %.0f um2" \
  [llength $cluster] $cluster_area [llength $west] $west_area]

# Keep both regions off the partition edges, where the spine meets the partition pins.
lassign [dict get $geometry spine] spine_llx spine_lly spine_urx spine_ury
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
lassign [dict get $geometry west_channel] - channel_lly - channel_ury
set keepout $::env(PARTITION_KEEPOUT)
set left [expr {$core_llx + [snap_up [expr {$spine_llx + $keepout - $core_llx}] 0.48]}]
set right [expr {$core_llx + [snap_down [expr {$spine_urx - $keepout - $core_llx}] 0.48]}]
set top $core_ury

# Centre the west region on the channel mouth, at its own utilization.
set west_width $::env(TOP_WEST_WIDTH)
set west_height [expr {$west_area / ($::env(TOP_WEST_UTILIZATION) / 100.0) / $west_width}]
set channel_middle [expr {($channel_lly + $channel_ury) / 2.0}]
set west_lly [expr {$core_lly + [snap_down [expr {$channel_middle - $west_height / 2.0 - $core_lly}] 3.78]}]
set west_ury [expr {$core_lly + [snap_up [expr {$channel_middle + $west_height / 2.0 - $core_lly}] 3.78]}]
set west_urx [expr {$core_llx + [snap_up [expr {$left + $west_width - $core_llx}] 0.48]}]
set west_box [list $left $west_lly $west_urx $west_ury]

# Grow the cluster fence down from the north edge, one row at a time, until
# it holds the cluster at its utilization beside the west region.
set cluster_target [expr {$cluster_area / ($::env(TOP_CLUSTER_UTILIZATION) / 100.0)}]
set bottom $top
set fence_area 0.0
while {$fence_area < $cluster_target} {
  set bottom [expr {$bottom - 3.78}]
  if {$bottom < $core_lly} {
    error "regions: the spine cannot hold the cluster at $::env(TOP_CLUSTER_UTILIZATION)%"
  }
  set overlap [expr {max(0.0, min($top, $west_ury) - max($bottom, $west_lly))}]
  set fence_area [expr {($right - $left) * ($top - $bottom) - ($west_urx - $left) * $overlap}]
}

# Cut the fence around the west region where the two meet.
set cluster_boxes {}
if {$bottom >= $west_ury} {
  lappend cluster_boxes [list $left $bottom $right $top]
} else {
  lappend cluster_boxes [list $left $west_ury $right $top]
  lappend cluster_boxes [list $west_urx [expr {max($bottom, $west_lly)}] $right $west_ury]
  if {$bottom < $west_lly} {
    lappend cluster_boxes [list $left $bottom $right $west_lly]
  }
}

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
make_fence register_port [list $west_box] $west
puts [format "regions: cluster fence %.0f um2 at %.0f%%, down to y %.2f of %.2f" \
  $fence_area [expr {100.0 * $cluster_area / $fence_area}] $bottom $top]
puts [format "regions: west region %.2f x %.2f um at %.0f%%" [expr {$west_urx - $left}] \
  [expr {$west_ury - $west_lly}] [expr {100.0 * $west_area / (($west_urx - $left) * ($west_ury - $west_lly))}]]
