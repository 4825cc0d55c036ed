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

# buffer_ports leaves out an input that nothing reads and an output that a
# tie cell drives: in the RTL, scan_in[16] and scan_out[16], which the scan
# stitching joins to chain 16 after this step. Buffer them here, so that
# every signal port has its buffer (t18 signed off without these two).
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set inst [odb::dbInst_create $block $master input_$name]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect [odb::dbNet_create $block ${name}_buffered]
  } else {
    set inst [odb::dbInst_create $block $master output_$name]
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $port_net
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  puts "port buffers: [$inst getName] added on [$bterm getName]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {([$bterm getIoType] eq "INPUT" && $loads == 0) || ([$bterm getIoType] eq "OUTPUT" && $tied)} {
    buffer_port $bterm
  }
}
global_connect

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
