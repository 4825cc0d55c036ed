# Scan chain stitching

# Place the read capture registers first, since the chains follow the flops' places
source $::env(LMU_HOOKS)/capture.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(LMU_SCAN_CHAINS)

# Collect the scan flops on scan_en
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach iterm [$scan_en getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SCE" || [$inst findITerm SCD] eq "NULL"} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "chains: [$inst getName] is already on a chain" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} { error "chains: only $count scan flops on scan_en" }
puts "chains: $count scan flops into $chains chains"

# Split the flops into bands of equal count, north to south
# Chain 0 takes the northmost band. Each band is then walked in strips about 20 um high, east and
# west in turn with an even number of strips, so that a chain leaves and returns to the spine edge
# where its scan ports are.
set flops [lsort -integer -decreasing -index 2 $flops]
set strip_height [expr {20.0 * $dbu}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set top [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set strips [expr {2 * max(1, round(($top - $bottom) / $strip_height / 2.0))}]
    set height [expr {double($top - $bottom + 1) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} { set members($strip) {} }
    foreach flop $band {
        set strip [expr {min($strips - 1, int(($top - [lindex $flop 2]) / $height))}]
        lappend members($strip) $flop
    }
    set walk {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 1 $members($strip)] { lappend walk [lindex $flop 0] }
    }
    dict set order $chain $walk
}

# Connect scan_in, each flop's Q to the next flop's scan data, and the last Q to scan_out
# scan_out is tied low in the RTL, so its tie cell is removed first and its net kept for the port.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "chains: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

set port_master [[ord::get_db] findMaster $::env(LMU_SCAN_PORT_BUFFER)]
set wire_length 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![regexp {tie(lo|hi)} [[$tie getMaster] getName]]} {
            error "chains: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }

    set net [port_net $block "scan_in\[$chain\]"]
    set previous ""
    foreach inst [dict get $order $chain] {
        [$inst findITerm SCD] connect $net
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set wire_length [expr {$wire_length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
        set net [output_net $block $inst]
        set previous $inst
    }

    # Drive scan_out from the last flop's Q through a port buffer beside the pin
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
    $buffer setLocation [$pin xMax] [$pin yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [output_net $block $previous]
    [$buffer findITerm X] connect $out_net
    puts "chains: chain $chain holds [llength [dict get $order $chain]] flops"
}
puts [format "chains: %.0f um of flop-to-flop distance in all" $wire_length]

# Write the order for the scan shift simulation, scan_in side first
set channel [open $::env(LMU_SCAN_ORDER) w]
puts $channel "# chain\tposition\tinstance"
dict for {chain walk} $order {
    set position 0
    foreach inst $walk {
        puts $channel "$chain\t$position\t[$inst getName]"
        incr position
    }
}
close $channel
puts "chains: wrote the order to $::env(LMU_SCAN_ORDER)"

# Buffer scan_en in a tree of the fanout limit
# The resizer leaves it alone, since both modes hold it constant, but it switches between them. The
# last buffer sits at the port.
source $::env(LMU_HOOKS)/fanout.tcl
set master [[ord::get_db] findMaster $::env(LMU_SCAN_ENABLE_BUFFER)]
set sinks {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [sink $iterm] }
}
set loads [llength $sinks]
while {[llength $sinks] > 1} {
    set sinks [buffer_level $sinks $master scan_enable SIGNAL]
}
set port [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set root [[lindex $sinks 0 0] getInst]
$root setLocation [$port xMax] [$port yMin]
[lindex $sinks 0 0] connect $scan_en
puts "chains: scan_en drives $loads pins through $::fanout_buffer_count buffers"

source $::env(LMU_HOOKS)/connect.tcl
