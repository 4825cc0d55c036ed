# Rebuffer chains

# Setup repair can string dozens of one-load rebuffer cells on a side path
# and then leave them there: the worst path of the first placement of the
# wider spine went through 43 of them in the scheduler, 4.5 ns in all. Remove
# every rebuffer that drives a single load where that load or the cell's own
# driver is another rebuffer. Returns the number removed.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set rebuffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }

  set chained {}
  dict for {name inst} $rebuffers {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set neighbours [list [[lindex $loads 0] getName]]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend neighbours [[$iterm getInst] getName]
      }
    }
    foreach neighbour $neighbours {
      if {[dict exists $rebuffers $neighbour]} {
        lappend chained $name
        break
      }
    }
  }

  # remove_buffers strips every buffer when given no names
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
