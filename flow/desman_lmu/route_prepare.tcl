# Ahead of global routing: repair margin and diodes at the partition edges

source $::env(TOP_HOOKS)/margins.tcl

# Set the layer reserves again: the flow reads FASTROUTE_TCL only at the
# floorplan, and the database keeps what was set there.
source $::env(FASTROUTE_TCL)
set ::env(SETUP_SLACK_MARGIN) [stage_margin route]
puts "route: repairing setup to a margin of $::env(SETUP_SLACK_MARGIN) ns"
set ::env(SLEW_MARGIN) $::env(TOP_ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(TOP_ROUTE_CAP_MARGIN)
puts "route: repairing design rules to margins of $::env(SLEW_MARGIN)% slew and $::env(CAP_MARGIN)% capacitance"

# Take the tree's non-default rules off its nets: in a probe of t13's
# tree, the global router spent its time disabling them one net at a time
# to relieve congestion, with a round of rerouting for each.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "route: non-default rules taken off $rules nets"

# The partition's abstract has no antenna values, so the router and
# check_antennas cannot see the gate area that a net reaches inside a
# partition, nor the wire that a partition output drives into a gate here.
# Give each net across a partition edge a diode: beside the partition pin
# for each partition input, and beside each gate of the top that a
# partition output drives.
# ORFS sources this hook inside a procedure: the procedure below reads
# its settings from the global namespace.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster $::env(TOP_ANTENNA_DIODE)]
if {$::diode_master eq "NULL"} {
  error "route: no master $::env(TOP_ANTENNA_DIODE)"
}
set ::diode_pin ""
foreach mterm [$::diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set ::diode_pin [$mterm getName]
  }
}

proc add_diode {net x y} {
  set name "partition_diode_[incr ::partition_diodes]"
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $::diode_pin] connect $net
}

set ::partition_diodes 0
set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # beside the partition pin; the legalizer moves it onto the nearest row
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      add_diode $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock] || ![$load isInputSignal]} {
          continue
        }
        lassign [$cell getLocation] x y
        add_diode $net $x $y
        incr loads
      }
    }
  }
}
puts "route: $::partition_diodes diodes, $inputs at partition inputs and $loads at gates that partitions drive"
detailed_placement
global_connect
puts "route: placement violations after the diodes: [check_placement -verbose]"
