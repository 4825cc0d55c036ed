# Clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
source $::env(LMU_HOOKS)/fanout.tcl
set leaf_master [$db findMaster $::env(LMU_CLOCK_LEAF_BUFFER)]
set tree_master [$db findMaster $::env(LMU_CLOCK_TREE_BUFFER)]

# Find the root clock gate on the clk port
set clock_net [[$block findBTerm clk] getNet]
set root_gate ""
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {gcp} [[[$iterm getInst] getMaster] getName]]} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq "" || [llength [$clock_net getITerms]] != 1} {
    error "clock: clk must drive exactly one clock gate"
}
set root_net [[$root_gate findITerm GCLK] getNet]
puts "clock: root gate [$root_gate getName] drives [llength [$root_net getITerms]] pins"

# Place the root gate on the row at the clock pin, against the west edge of the core
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gate_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] == [$core xMin]} { set gate_row $row }
}
if {$gate_row eq ""} { error "clock: no row at the clock pin" }
set row_box [$gate_row getBBox]
$root_gate setOrient [$gate_row getOrient]
$root_gate setLocation [$core xMin] [$row_box yMin]
$root_gate setPlacementStatus FIRM

# Place a buffer beside it, so that the gate's weak output drives one short net
set trunk [odb::dbInst_create $block $tree_master clock_trunk]
$trunk setOrient [$gate_row getOrient]
$trunk setLocation [expr {[$core xMin] + [[$root_gate getMaster] getWidth]}] [$row_box yMin]
$trunk setPlacementStatus FIRM
puts [format "clock: root gate and trunk buffer at %.2f %.2f um" \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]

# Give each unit clock gate leaf buffers and one buffer beside it to drive them
# The weak gate then drives a single input over a short wire, so every gated branch has the same delay
# whatever the number of its registers.
set gates {}
set gated 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {gcp} [[$inst getMaster] getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gate_net getITerms] {
        if {[$load isInputSignal]} { lappend sinks [sink $load] }
    }
    incr gated [llength $sinks]
    set leaves [buffer_level $sinks $leaf_master clock_leaf CLOCK]
    foreach input [buffer_level $leaves $tree_master clock_gate CLOCK] {
        set driver [[lindex $input 0] getInst]
        $driver setLocation {*}[$inst getLocation]
        [lindex $input 0] connect $gate_net
    }
    lappend gates [sink $iterm]
}
puts "clock: [llength $gates] unit clock gates with $gated registers and $::fanout_buffer_count buffers below them"

# Buffer the registers and SRAMs on the root net in as many levels as a gated branch takes
# A unit gate, its driver and its leaf buffers take about as long as three buffer levels with their
# wires at the slow corner, so the registers and SRAMs on the root net pass three levels before they
# join the gates.
set direct {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [lmap gate $gates {lindex $gate 0}] $iterm] < 0} {
        lappend direct [sink $iterm]
    }
}
puts "clock: [llength $direct] registers and SRAM clock pins on the root net"
set sinks [buffer_level $direct $leaf_master clock_leaf CLOCK]
for {set level 1} {$level < $::env(LMU_CLOCK_DIRECT_LEVELS)} {incr level} {
    set sinks [buffer_level $sinks $tree_master "clock_branch${level}" CLOCK]
}
set sinks [concat $sinks $gates]

# Join everything in balanced levels up to the trunk buffer
set level 0
while {[llength $sinks] > $::fanout_limit} {
    set sinks [buffer_level $sinks $tree_master "clock_level${level}" CLOCK]
    incr level
}
set trunk_net [odb::dbNet_create $block clock_trunk_net]
$trunk_net setSigType CLOCK
foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $trunk_net
}
[$trunk findITerm X] connect $trunk_net
[$trunk findITerm A] connect $root_net
puts "clock: $::fanout_buffer_count buffers, [llength $sinks] loads on the trunk buffer"

# Legalize the new buffers and join their supplies
detailed_placement
global_connect
