# Strong drivers on long nets

# The placement estimate gives every wire one capacitance a micron, while
# long wires on the upper metals extract lighter. A weak gate on such a wire
# turns that error into its delay, so every signal net longer than the limit
# gets a driver of at least the given strength, or its function's largest.
# Registers keep their size.
proc strong_drivers {length_um strength} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$length_um * $dbu}]

  # list each function's strengths that the flow may use
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size]} {
        continue
      }
      set usable 1
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable} {
        dict set families $family $size $master
      }
    }
  }

  set resized 0
  set area 0.0
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }

    # measure the net's pins
    set xs {}
    set ys {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq {} || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $limit} {
      continue
    }

    # pick the weakest usable size at or above the strength
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] ||
        ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
      continue
    }
    if {[regexp {^sg13g2_(dlygate|tie|antenna|fill|decap|s?lgcp|s?df|s?dl[hl]|buf_16|inv_16)} [$master getName]] ||
        $size >= $strength || ![dict exists $families $family]} {
      continue
    }
    set target {}
    foreach candidate [lsort -integer [dict keys [dict get $families $family]]] {
      if {$candidate > $size && ($target eq {} || $target < $strength)} {
        set target $candidate
      }
    }

    if {$target eq {}} {
      continue
    }
    set new_master [dict get $families $family $target]
    set area [expr {$area + ([$new_master getWidth] * [$new_master getHeight] \
                             - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
    $inst swapMaster $new_master
    dict incr counts "[$master getName] to [$new_master getName]"
    incr resized
  }

  puts [format "strong_drivers: nets over %s um: %d drivers resized to strength %s or their largest, %.1f um2 added" \
    $length_um $resized $strength $area]
  dict for {change count} $counts {
    puts "strong_drivers:   $count $change"
  }
  return $resized
}
