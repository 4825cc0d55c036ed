# Spine-edge pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the signal ports into lanes
# Lane k owns slice k of each bus below, and every other port serves the whole quad.
set lane_buses {req_valid req_bank req_addr req_wdata ret_valid ret_data}
foreach bus $lane_buses {
    set width($bus) 0
}
set common {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $lane_buses} {
        set width($bus) [expr {max($width($bus), $bit + 1)}]
    } elseif {$name ni {clk ctl_clk_en}} {
        lappend common $name
    }
}
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_pins($lane) {}
    foreach bus $lane_buses {
        if {$width($bus) % 4} { error "pins: $bus has $width($bus) bits, not four lanes' worth" }
        set slice [expr {$width($bus) / 4}]
        for {set bit [expr {$lane * $slice}]} {$bit < ($lane + 1) * $slice} {incr bit} {
            lappend lane_pins($lane) "$bus\[$bit\]"
        }
    }
}
set common [lsort -dictionary $common]

# Order the edge north to south
# Lanes 0 and 1 lie north of the clock pin and lanes 2 and 3 south of it, with the quad's common ports
# around it. ctl_clk_en sits beside clk because it feeds the root clock gate.
set others [concat $lane_pins(0) $lane_pins(1) $common $lane_pins(2) $lane_pins(3)]
set half [expr {[llength $others] / 2}]
set north [concat [lrange $others 0 [expr {$half - 1}]] ctl_clk_en]
set south [lrange $others $half end]

# Spread them over the centre band between the SRAM rows
set sram_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight])}] }
}
if {!$sram_height} { error "pins: no SRAM found" }
set halo [expr {round($::env(LMU_MACRO_HALO) * $dbu)}]
set band_low [expr {[$core yMin] + $sram_height + $halo}]
set band_high [expr {[$core yMax] - $sram_height - $halo}]
set track [expr {round(0.42 * $dbu)}]
set middle [expr {[$die yMin] + ([$die dy] / 2 / $track) * $track}]
set pitch [expr {min(($band_high - $middle) / [llength $north], ($middle - $band_low) / [llength $south])}]
set pitch [expr {$pitch / $track * $track}]
if {$pitch < 2 * $track} { error "pins: [expr {[llength $north] + [llength $south] + 1}] pins do not fit the band" }

# Place each pin on the west edge, alternating Metal3 and Metal5
proc place_edge_pin {name y index dbu} {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list 0.0 [expr {double($y) / $dbu}]] \
        -pin_size {0.80 0.20} -force_to_die_boundary
}
place_edge_pin clk $middle 0 $dbu
set index 1
foreach name [lreverse $north] {
    place_edge_pin $name [expr {$middle + $index * $pitch}] $index $dbu
    incr index
}
set index 1
foreach name $south {
    place_edge_pin $name [expr {$middle - $index * $pitch}] $index $dbu
    incr index
}
puts [format "pins: %d on the west edge, pitch %.2f um, clk at y %.2f um, band %.2f to %.2f um" \
    [expr {[llength $north] + [llength $south] + 1}] [expr {double($pitch) / $dbu}] [expr {double($middle) / $dbu}] \
    [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]
