# Fence membership of new cells

source $::env(DESIGN_DIR)/spine.tcl

# Port, repair and clock buffers join no group, and the detailed placer
# would push every such cell out of the exclusive fences, far from its
# driver. Give each ungrouped cell to the fence that faces it.
set block [ord::get_db_block]
set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set group [fence_group_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$group ne "NULL"} {
    $group addInst $inst
    dict incr joined [$group getName]
  }
}
dict for {name count} $joined {
  puts "regroup: $count cells joined $name"
}
