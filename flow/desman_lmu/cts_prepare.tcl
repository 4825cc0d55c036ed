# Release the placement fences ahead of the clock tree

# The fences placed the north cluster and the register port. The tree's buffers join no group, and the
# detailed placer cannot legalize a cell of no group inside an exclusive fence: with the cluster fence
# over most of the spine, 1,497 clock buffers found no site (DPL-0036). Every cell is placed and legal
# by now, so the fences are taken off, and the tree's buffers and later repairs are legalized where
# they are put.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  puts "cts: fence [$group getName] released, [llength $members] cells"
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "cts: $released fences released"

# Split each large clock gate into clones near its registers
# A gate's enable is checked at the gate's clock pin, which comes earlier
# than the registers that launch the enable by the latency of the gate's
# own subtree. A gate of 512 registers spread across the spine has a subtree
# of about 1 ns, and the tree builder moves the gate to the middle of its
# registers, far from the enable logic: the enable of the return port's
# output gate failed its check by 2.86 ns (t12). Each gate with more than
# TOP_GATE_CLUSTER registers is split into clones, each driving one cluster
# of nearby registers, so that each subtree is short. The clones share the
# gate's clock, enable and scan enable; the enable is then a data net that
# repair can buffer.
proc cluster_points {points count} {
  # k-means on {x y} points, seeded along the points sorted by x then y
  set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
  set n [llength $sorted]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {($i * $n + $n / 2) / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    set next {}
    foreach group $members centre $centres {
      if {$group eq {}} {
        lappend next $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set new [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      if {$new ne $centre} {
        set moved 1
      }
      lappend next $new
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  return [list $centres $members]
}

set cluster_size $::env(TOP_GATE_CLUSTER)
set split 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate && [$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set count [expr {int(ceil(double([llength $sinks]) / $cluster_size))}]
  if {$count < 2} {
    continue
  }
  lassign [cluster_points $sinks $count] centres members
  set index 0
  foreach group $members centre $centres {
    if {$group eq {}} {
      continue
    }
    lassign $centre cx cy
    if {$index == 0} {
      # the gate itself keeps the first cluster
      $gate setLocation [expr {round($cx)}] [expr {round($cy)}]
    } else {
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      $clone setLocation [expr {round($cx)}] [expr {round($cy)}]
      $clone setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    incr index
  }
  incr split
}
global_connect
puts "cts: $split clock gates split into $clones more clones of at most about $cluster_size registers"
