# Floorplan and scan targets

set odb [expr {[info exists ::env(LMU_CHECK_ODB)] ? $::env(LMU_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set ::failures {}

proc fail {check message} {
    lappend ::failures $check
    puts "targets: FAIL $check: $message"
}

proc microns {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Load the placed design
puts "targets: reading $odb"
read_db $odb
if {[info exists ::env(LMU_CHECK_EDIT)]} {
    puts "targets: applying $::env(LMU_CHECK_EDIT)"
    source $::env(LMU_CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Compare the utilization of cells and SRAMs over the core
# The tolerance covers the spread between the floorplan's growth allowance and what placement adds.
puts "targets: checking utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
set target $::env(LMU_UTILIZATION)
set tolerance $::env(LMU_UTILIZATION_TOLERANCE)
# The floorplan sets the utilization for the placed design. The clock tree and the hold delay cells
# add about three points after that, so a routed design is only reported.
if {[info exists ::env(LMU_CHECK_ROUTED)]} {
    puts [format "targets: utilization %.1f%% after routing, judged on the placed design only" $utilization]
} else {
    puts [format "targets: utilization %.1f%% against %s%% +- %s" $utilization $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
        fail utilization [format "%.1f%% is outside %s%% +- %s" $utilization $target $tolerance]
    }
}

# Check SRAM orientation and keep-outs
# Each SRAM in the north row is R0 and each in the south row MX, so that its pin edge faces the centre.
# No cell may lie within the halo on the pin side or the west side.
puts "targets: checking SRAM orientation and keep-outs"
set halo [expr {round($::env(LMU_MACRO_HALO) * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 4} { fail macros "expected 4 SRAMs, found [llength $macros]" }
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    set wanted [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
        fail orientation "[$inst getName] is [$inst getOrient], the [expr {$north ? "north" : "south"}] row needs $wanted"
    }
    set low [expr {$north ? [$box yMin] - $halo : [$box yMin]}]
    set high [expr {$north ? [$box yMax] : [$box yMax] + $halo}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] $low [$box xMax] $high [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach zone $keepouts {
        lassign $zone x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 10} { fail keep-out "[$inst getName] lies in the halo of $name" }
        }
    }
}
if {$intruders > 10} { fail keep-out "[expr {$intruders - 10}] more cells lie in SRAM halos" }
puts "targets: [llength $macros] SRAMs, $intruders cells in their halos"

# Check that pins are on the spine edge in lane order, clock at the middle
puts "targets: checking pins"
set lane_buses {req_valid req_bank req_addr req_wdata ret_valid ret_data}
set signal_pins 0
set clock_y ""
set lane_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "TopMetal1"} { fail pins "supply pin $name is on $layer, not TopMetal1" }
                continue
            }
            incr signal_pins
            if {[$box xMin] != [$die xMin]} { fail pins "$name is not on the west edge" }
            if {$layer ni {Metal3 Metal5}} { fail pins "$name is on $layer" }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$supply} continue
    if {$name eq "clk"} { set clock_y $y }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $lane_buses} {
        dict lappend lane_y $bus [list $bit $y]
    }
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {$clock_y eq ""} {
    fail pins "clk has no pin"
} elseif {abs($clock_y - $die_middle) > $::env(LMU_CLOCK_PIN_TOLERANCE) * $dbu} {
    fail pins "clk is [microns [expr {$clock_y - $die_middle}]] um from the middle of the edge"
}

# check that every bit of lane k lies north of every bit of lane k+1
set lane_top {}
set lane_bottom {}
dict for {bus bits} $lane_y {
    set slice [expr {[llength $bits] / 4}]
    foreach pair $bits {
        lassign $pair bit y
        set lane [expr {$bit / $slice}]
        if {![dict exists $lane_top $lane] || $y > [dict get $lane_top $lane]} { dict set lane_top $lane $y }
        if {![dict exists $lane_bottom $lane] || $y < [dict get $lane_bottom $lane]} { dict set lane_bottom $lane $y }
    }
}
for {set lane 0} {$lane < 3} {incr lane} {
    if {[dict get $lane_bottom $lane] <= [dict get $lane_top [expr {$lane + 1}]]} {
        fail pins "lane $lane and lane [expr {$lane + 1}] pins are not in order from north to south"
    }
}
puts "targets: $signal_pins signal pins, clk [microns [expr {$clock_y - $die_middle}]] um from the middle"

# Check scan flops and chains
puts "targets: checking scan"
set scan_en [[$block findBTerm scan_en] getNet]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfr} $name]} {
        if {[regexp {^sg13g2_sdf} $name]} {
            lappend scan_flops $inst
            continue
        }
        set excluded 0
        foreach pattern $::env(LMU_SCAN_EXCLUDE) {
            if {[regexp $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { lappend plain [$inst getName] }
    }
}
foreach name [lrange $plain 0 9] { fail scan "$name is not a scan flop" }
if {[llength $plain] > 10} { fail scan "[expr {[llength $plain] - 10}] more flops are not scan flops" }

# trace every scan enable back to scan_en, through buffers at most
proc enable_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set stray 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [enable_source $net] ne "scan_en"} { incr stray }
}
if {$stray} { fail scan "$stray scan flops have an enable that does not come from scan_en" }

# trace each chain from scan_in[k] through scan data and Q to scan_out[k], across buffers
# A flop output can also feed hold delay cells on functional paths, so a buffer is only followed when
# buffers alone lead from it to a scan data pin or a scan_out port.
proc chain_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} $cell]} {
            lappend buffers [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $buffers
}

proc reaches_chain {net depth} {
    if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out*"] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach output [chain_buffers $net] {
        if {$output ne "NULL" && [reaches_chain $output [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

proc chain_step {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [[[$iterm getInst] findITerm Q] getNet] }
    }
    foreach output [chain_buffers $net] {
        if {$output ne "NULL" && [reaches_chain $output 8]} { return $output }
    }
    return "NULL"
}
set stitched 0
set chained 0
set lengths {}
set traced {}
for {set chain 0} {$chain < $::env(LMU_SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends 0
    for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
            set ends 1
            break
        }
        set before $net
        set net [chain_step $net]
        foreach iterm [$before getITerms] {
            if {$net ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
                incr length
                lappend traced "$chain\t[expr {$length - 1}]\t[[$iterm getInst] getName]"
            }
        }
    }
    if {$length && $ends} { incr stitched }
    incr chained $length
    lappend lengths $length
    puts "targets: chain $chain holds $length flops[expr {$ends ? " and ends at scan_out\[$chain\]" : ""}]"
}
if {$::env(LMU_SCAN_STITCHED)} {
    if {$stitched != $::env(LMU_SCAN_CHAINS)} { fail chains "$stitched of $::env(LMU_SCAN_CHAINS) chains run from scan_in to scan_out" }
    if {$chained != [llength $scan_flops]} { fail chains "the chains hold $chained of [llength $scan_flops] scan flops" }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail chains "chain lengths $lengths are not balanced"
    }

    # compare the traced order with the one written for the scan shift simulation
    set channel [open $::env(LMU_SCAN_ORDER)]
    set written [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^#}]
    close $channel
    if {$written ne $traced} {
        fail chains "the chains differ from the order in $::env(LMU_SCAN_ORDER)"
    }
} elseif {$chained} {
    fail chains "$chained flops are on chains, but the flow's settings say the chains are not stitched yet"
}
puts "targets: [llength $scan_flops] scan flops, [llength $plain] plain flops, $stitched chains stitched"

# Check routing layers
puts "targets: checking routing layers"
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} { fail layers "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)" }
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} { fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not Metal5" }
# look for signal wires above Metal5 in the routed nets, read from DEF since odb keeps wires encoded
set top [[ord::get_db_tech] findLayer Metal5]
set def $::env(OBJECTS_DIR)/targets_wires.def
write_def $def
set channel [open $def]
set text [read $channel]
close $channel
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
set nets [expr {$first < 0 ? "" : [string range $text $first $last]}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= [$top getRoutingLevel]} continue
    if {[regexp "\\s[$layer getName]\\s" $nets]} { fail layers "signal nets are routed on [$layer getName]" }
}
file delete $def
puts "targets: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Report the verdict
set count [llength $::failures]
if {$count} {
    puts "targets: FAILED with $count findings"
    exit 1
}
puts "targets: passed"
