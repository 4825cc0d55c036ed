# Top pin placement

source $::env(DESIGN_DIR)/spine.tcl

set geometry [spine_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# List the bits of a bus port from its low index up, or a scalar port.
proc port_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $term_name -> index]} {
      lappend bits [list $index $term_name]
    }
  }
  if {![llength $bits]} {
    error "No port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Return the track positions of a layer in microns along one axis, inside
# the interval given.
proc layer_tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach position $positions {
    set micron [expr {$position / double($dbu)}]
    if {$micron >= $low && $micron <= $high} {
      lappend tracks $micron
    }
  }
  return $tracks
}

# Spread pins evenly over an edge interval, alternating between two layers
# and snapping each pin to a free track of its layer. Report what was used.
proc place_pin_row {label pins edge low high layers} {
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set geometry [spine_geometry]
  lassign [dict get $geometry die] die_llx die_lly die_urx die_ury
  set count [llength $pins]
  set step [expr {($high - $low) / double($count)}]
  foreach layer $layers {
    set tracks($layer) [layer_tracks $layer $axis $low $high]
    set used($layer) {}
  }

  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set target [expr {$low + ($i + 0.5) * $step}]
    set best {}
    foreach track $tracks($layer) {
      if {$track in $used($layer)} {
        continue
      }
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq {}} {
      error "$label: no free $layer track for [lindex $pins $i]"
    }
    lappend used($layer) $best
    switch $edge {
      north {set location [list $best [expr {$die_ury - 0.5}]]; set size {0.20 1.00}}
      south {set location [list $best [expr {$die_lly + 0.5}]]; set size {0.20 1.00}}
      west {set location [list [expr {$die_llx + 0.5}] $best]; set size {1.00 0.20}}
      east {set location [list [expr {$die_urx - 0.5}] $best]; set size {1.00 0.20}}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }

  foreach layer $layers {
    set sorted [lsort -real $used($layer)]
    puts [format "%s: %d pins on %s, %d of %d tracks from %.2f to %.2f um" \
      $label [llength $sorted] $layer [llength $sorted] [llength $tracks($layer)] \
      [lindex $sorted 0] [lindex $sorted end]]
  }
}

lassign [dict get $geometry spine] spine_llx spine_lly spine_urx spine_ury

# Leave 10 um at each side of the spine edges, clear of the partition corners.
set margin 10.0

# collect the command and read return pins of one lane
proc lane_pins {lane} {
  set pins {}
  lappend pins {*}[lrange [port_bits cmd_addr] [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  lappend pins [lindex [port_bits cmd_mask] $lane]
  lappend pins {*}[lrange [port_bits cmd_wdata] [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  lappend pins {*}[lrange [port_bits rd_data] [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  return $pins
}

# north edge: lanes 0 to 7, the command and return control with clk, lanes 8 to 15
set north {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend north {*}[lane_pins $lane]
}
lappend north cmd_valid {*}[port_bits cmd_op] {*}[port_bits cmd_pattern] {*}[port_bits cmd_tag] cmd_ready
lappend north clk
lappend north rd_ready rd_valid {*}[port_bits rd_tag]
for {set lane 8} {$lane < 16} {incr lane} {
  lappend north {*}[lane_pins $lane]
}
# The field is TOP_NORTH_FIELD wide, at most the spine less the margins,
# and centred on the spine. A narrower field brings the lanes' address
# bytes closer for the compares into H (design review row 18); the flow
# settings say why the field spans the whole spine.
set spine_middle [expr {($spine_llx + $spine_urx) / 2.0}]
set north_half [expr {min($::env(TOP_NORTH_FIELD), $spine_urx - $spine_llx - 2 * $margin) / 2.0}]
place_pin_row "north edge" $north north [expr {$spine_middle - $north_half}] [expr {$spine_middle + $north_half}] \
  {Metal2 Metal4}

# Order the south pins by the quadrant that each chain serves: chain 16 and
# the core reset to the west, where the reset and register port logic sits.
set south [list rst_n scan_in[16] scan_out[16]]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south scan_in[$chain] scan_out[$chain]
}
lappend south scan_en
for {set chain 8} {$chain < 16} {incr chain} {
  lappend south scan_in[$chain] scan_out[$chain]
}
place_pin_row "south edge" $south south [expr {$spine_llx + $margin}] [expr {$spine_urx - $margin}] {Metal2 Metal4}

# west edge at the channel mouth: status and read data low, the clock in the middle, requests high
lassign [dict get $geometry west_channel] channel_llx channel_lly channel_urx channel_ury
set west [list status_busy status_stall {*}[port_bits reg_rdata] reg_ack reg_clk reg_rst_n]
lappend west reg_req reg_write {*}[port_bits reg_addr] {*}[port_bits reg_wdata]
place_pin_row "west edge" $west west [expr {$channel_lly + 0.5}] [expr {$channel_ury - 0.5}] {Metal3 Metal5}

# check that every port has a pin
set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced port [$term getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no pin"
}
