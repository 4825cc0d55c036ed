# Clock fanout split

# The tree builder leaves a few subtree roots driving 16 sinks, twice the
# kit's fanout limit. A buffer over the limit is cloned on its own input
# net, each clone taking one group of sinks sorted by x, so that the sinks
# keep their number of tree levels and the skew stays as built. Another
# driver (a clock gate or a port) gets a buffer above each group of sinks.
# The pass repeats, since a clone adds a load to the net above it.
# Returns the number of nets split.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  if {![info exists ::clock_split_count]} {
    set ::clock_split_count 0
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend nets $net
      }
    }
    set changed 0
    foreach net $nets {
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {$driver eq "" || [llength $sinks] <= $limit} {
        continue
      }
      set sinks [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
      }}} $sinks]
      set groups [expr {int(ceil(double([llength $sinks]) / $limit))}]
      set master [[$driver getInst] getMaster]
      set clone [string match sg13g2_buf_* [$master getName]]
      set input_net NULL
      if {$clone} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set input_net [$iterm getNet]
          }
        }
        set clone [expr {$input_net ne "NULL"}]
      }
      if {!$clone} {
        set master [[ord::get_db] findMaster [lindex [split $::env(CTS_BUF_LIST)] end]]
      }

      # keep the first group on the driver when cloning
      set first [expr {$clone ? 1 : 0}]
      for {set index $first} {$index < $groups} {incr index} {
        set group [lrange $sinks [expr {$index * $limit}] [expr {($index + 1) * $limit - 1}]]
        set name "clock_split_[incr ::clock_split_count]"
        while {[$block findInst $name] ne "NULL"} {
          set name "clock_split_[incr ::clock_split_count]"
        }
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}[[[lindex $group 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        foreach mterm [$master getMTerms] {
          set iterm [$buffer findITerm [$mterm getName]]
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $output
          } elseif {[$mterm getSigType] eq "SIGNAL"} {
            $iterm connect [expr {$clone ? $input_net : $net}]
          }
        }
      }
      incr split
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $split
}
