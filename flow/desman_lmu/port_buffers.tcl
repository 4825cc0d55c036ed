# Port buffers

source $::env(DESIGN_DIR)/spine.tcl

set block [ord::get_db_block]

# Buffer every port here rather than in the flow's global placement step,
# so that each buffer can join the fence that its pin faces before the
# placer runs. A buffer outside every group would be pushed out of the
# fences, away from its pin.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

# give each new buffer to the fence that its pin faces
set joined [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      continue
    }
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set group [fence_group_at [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {$group ne "NULL"} {
      $group addInst $inst
      dict incr joined [$group getName]
    }
    break
  }
}
dict for {name count} $joined {
  puts "port buffers: $count joined $name"
}
