# Early clock for the registers that start the longest routed paths

# The routed setup misses of t19 start at the four registers of the pass
# settings queue's read pointer (1,740 of the 1,858 failing paths in
# sign-off's slow SPEF): the pointer selects the settings of the oldest
# pass, which steer all 512 bits of both return stages and then reach the
# skid, assembly and read return registers. Those paths miss by up to
# 0.6 ns, while the paths into the pointer have 1.9 ns of setup slack
# (slow) and the paths from it 0.1 ns of hold slack at least (fast, the
# scan connections). The pointer's registers are therefore clocked early:
# a buffer beside them is driven from a point further up their own clock
# path, where the clock arrives about TOP_ECO_EARLY_CLOCK_ADVANCE sooner.
# The later hold repair of the ECO mends the hold that the scan connections
# from the pointer lose.
#
# Registers behind a clock gate can only be tapped below the gate, where
# the advance is bounded by the gate's own subtree.
#
# early_clock GROUPS MASTER: GROUPS alternates a list of name patterns and
# an advance in ns. The registers of each group get one buffer of MASTER,
# driven from the latest buffer output on the clock path of the first of
# them whose slow-corner arrival lies the advance (plus an allowance for the
# new buffer and its wire) before the latest of theirs. Returns the number
# of registers moved.
proc early_clock {group_list master} {
  set block [ord::get_db_block]
  set groups [dict create]
  set advances [dict create]
  foreach {patterns advance} $group_list {
    dict set advances $patterns $advance
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          # other cells named after the register (its repair buffers)
          # have no clock pin
          set clock [$inst findITerm CLK]
          if {$clock eq "NULL"} {
            break
          }
          if {[$clock getNet] eq "NULL"} {
            error "early_clock: $name has no clock net"
          }
          dict lappend groups $patterns $clock
          break
        }
      }
    }
    if {![dict exists $groups $patterns]} {
      error "early_clock: no register matches $patterns"
    }
  }
  set allowance 0.2
  # insert_buffer legalizes the buffer with the detailed placer, which
  # crashed uninitialized (SIGFPE in legalCellPos); its check sets it up.
  check_placement
  set moved 0
  set index 0
  dict for {pattern sinks} $groups {
    set advance [dict get $advances $pattern]
    set arrival 0.0
    set sx 0
    set sy 0
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      set arrival [expr {max($arrival, [sta::pin_property $pin arrival_max_rise])}]
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set goal [expr {$arrival - $advance - $allowance}]

    # Walk up the clock path through its buffers. A clock gate ends the
    # walk, since a tap above it would bypass the gate: the net that the
    # gate drives is then the tap, for as much of the advance as its
    # subtree gives.
    set tap ""
    set tap_arrival 0.0
    set net [[lindex $sinks 0] getNet]
    for {set level 0} {$level < 64} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set time [sta::pin_property [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {$level > 0} {
          set tap $net
          set tap_arrival $time
        }
        break
      }
      if {$time <= $goal} {
        set tap $net
        set tap_arrival $time
        break
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$tap eq ""} {
      error [format "early_clock: no buffer on the clock path of %s arrives by %.3f ns" $pattern $goal]
    }

    set name "early_clock_[incr index]"
    while {[$block findInst $name] ne "NULL"} {
      set name "early_clock_[incr index]"
    }
    # insert_buffer keeps the estimate of the repair in step, where an edit
    # of the database alone left it inconsistent (EST-0104).
    set count [llength $sinks]
    set dbu [$block getDbUnitsPerMicron]
    set pins [lmap iterm $sinks {string cat [[$iterm getInst] getName] /CLK}]
    insert_buffer -buffer_cell $master -net [$tap getName] -load_pins [lmap pin $pins {sta::find_pin $pin}] -load_pins_on_diff_nets \
      -location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]] \
      -buffer_name $name -net_name "${name}_net"
    # the new buffer drives the registers' clock pins now
    set output [[lindex $sinks 0] getNet]
    set buffer ""
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $master} {
      error "early_clock: insert_buffer left [[lindex $sinks 0] getInst] without a new $master"
    }
    set name [$buffer getName]
    $output setSigType CLOCK
    puts [format "early_clock: %d registers of %s at %.3f ns now driven by %s from %s (%.3f ns)" $count $pattern \
      $arrival $name [$tap getName] $tap_arrival]
    incr moved $count
  }
  return $moved
}
