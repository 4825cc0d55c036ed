# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the output terminal that drives a net, or nothing.
proc net_driver_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Return the top port whose clock reaches a register's clock pin, through
# clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver_term $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers by nearest neighbour from a start point.
proc chain_order {insts start} {
  lassign $start x y
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[centre $inst]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Thread the scan inputs of the ordered registers from a net, and return the
# net that the last register drives.
proc stitch {registers net} {
  foreach inst $registers {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      $output connect $net
    }
  }
  return $net
}

# Return the net past a port's own buffer, if it has one.
proc past_port_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# sort the scan registers by clock
set core_registers {}
set register_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![$inst isPlaced]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk {lappend core_registers $inst}
    reg_clk {lappend register_registers $inst}
    default {error "chains: no clock port reaches [$inst getName]"}
  }
}
puts "chains: [llength $core_registers] registers on clk, [llength $register_registers] on reg_clk"

# Split the core registers into sixteen segments by place: west and east
# halves for the west and east pairs, each half into north and south, and
# each quarter into four bands in the order of its partition's scan inputs.
set by_x [lsort -integer -index 1 [lmap inst $core_registers {list $inst {*}[centre $inst]}]]
set half [expr {[llength $by_x] / 2}]
set sides [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
set quarters {}
foreach side $sides {
  set by_y [lsort -integer -decreasing -index 2 $side]
  set half [expr {[llength $by_y] / 2}]
  lappend quarters [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]
}

# Each segment follows its partition's chain: scan_in[4q+k] reaches
# chain k of partition q as in the RTL, and the segment runs from the
# partition's scan_out[k] to the port scan_out[4q+k]. With the segment
# ahead of the partition (t19), the partition's scan inputs were driven
# from top registers that the RTL does not have, and the comparison of the
# netlist with the RTL and with the synthesized netlist failed on those 16
# partition pins; the scan outputs are ports that the comparison leaves out.
set lengths {}
foreach quad {0 1 2 3} quarter $quarters {
  set partition [$block findInst u_quad$quad]
  set pins [lsort -integer -decreasing -index 1 [lmap k {0 1 2 3} {
    list $k [lindex [centre [$partition findITerm "scan_out\[$k\]"]] 1]
  }]]
  set count [llength $quarter]
  foreach pin $pins band {0 1 2 3} {
    set k [lindex $pin 0]
    set first [expr {$band * $count / 4}]
    set last [expr {($band + 1) * $count / 4 - 1}]
    set members [lmap entry [lrange $quarter $first $last] {lindex $entry 0}]

    # Insert the segment between the partition and the chain's scan output,
    # or the output's port buffer.
    set chain [expr {4 * $quad + $k}]
    set partition_out [$partition findITerm "scan_out\[$k\]"]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver_term [$port getNet]]
    if {$driver ne {} && [$driver getInst] ne $partition &&
        [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
    } else {
      set sink $port
    }
    set source [$sink getNet]
    if {[$partition_out getNet] ne $source} {
      error "chains: u_quad$quad/scan_out\[$k\] does not reach scan_out\[$chain\]"
    }
    set ordered [chain_order $members [centre $partition_out]]
    set last_net [stitch $ordered $source]
    $sink disconnect
    $sink connect $last_net
    dict set lengths $chain [llength $ordered]
  }
}

# Chain 16 holds the register clock's registers alone, from port to port.
set input_net [past_port_buffer [[$block findBTerm "scan_in\[16\]"] getNet]]
set ordered [chain_order $register_registers [centre [$block findBTerm "scan_in\[16\]"]]]
set last_net [stitch $ordered $input_net]
dict set lengths 16 [llength $ordered]

# Drive scan_out[16], or its port buffer, from the chain in place of the
# RTL's constant.
set port [$block findBTerm "scan_out\[16\]"]
set driver [net_driver_term [$port getNet]]
if {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
  set sink [[$driver getInst] findITerm A]
} else {
  set sink $port
}
set constant [$sink getNet]
$sink disconnect
$sink connect $last_net
set tie [net_driver_term $constant]
if {$tie ne {} && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
  odb::dbInst_destroy [$tie getInst]
  odb::dbNet_destroy $constant
}

dict for {chain length} $lengths {
  puts "chains: chain $chain has $length top registers"
}
