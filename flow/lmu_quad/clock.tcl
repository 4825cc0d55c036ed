# Clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set ::clock_fanout $::env(LMU_CLOCK_FANOUT)
set ::clock_buffer_count 0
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

# Split sinks into groups of at most the fanout limit by halving along the longer side
proc split_sinks {sinks} {
    set count [llength $sinks]
    if {$count <= $::clock_fanout} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set groups [expr {($count + $::clock_fanout - 1) / $::clock_fanout}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_sinks [lrange $sinks 0 $first-1]] [split_sinks [lrange $sinks $first end]]]
}

# Drive each group from a new buffer at its centre and return the buffers' inputs as the next sinks
proc buffer_level {sinks master stage} {
    set block [ord::get_db_block]
    set inputs {}
    foreach group [split_sinks $sinks] {
        set name "clock_${stage}_$::clock_buffer_count"
        incr ::clock_buffer_count
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

proc sink {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $iterm $x $y]
}

# Give each unit clock gate leaf buffers and one buffer to drive them
# The weak gate then drives a single input, so every gated branch has the same delay whatever the
# number of its registers.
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
    set leaves [buffer_level $sinks $leaf_master leaf]
    foreach input [buffer_level $leaves $tree_master gate] { [lindex $input 0] connect $gate_net }
    lappend gates [sink $iterm]
}
puts "clock: [llength $gates] unit clock gates with $gated registers, $::clock_buffer_count leaf buffers"

# Buffer the registers and SRAMs on the root net in two levels, leaf and branch
# A unit gate joins the tree one level above the branch buffers' inputs, since its own delay and its
# leaf level stand in for the two levels that the registers on the root net pass.
set direct {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [lmap gate $gates {lindex $gate 0}] $iterm] < 0} {
        lappend direct [sink $iterm]
    }
}
puts "clock: [llength $direct] registers and SRAM clock pins on the root net"
set sinks [buffer_level $direct $leaf_master leaf]
for {set level 1} {$level < $::env(LMU_CLOCK_DIRECT_LEVELS)} {incr level} {
    set sinks [buffer_level $sinks $tree_master "branch${level}"]
}
set sinks [concat $sinks $gates]

# Join everything in balanced levels up to the trunk buffer
set level 0
while {[llength $sinks] > $::clock_fanout} {
    set sinks [buffer_level $sinks $tree_master "level${level}"]
    incr level
}
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $trunk_net
}
[$trunk findITerm X] connect $trunk_net
[$trunk findITerm A] connect $root_net
puts "clock: $::clock_buffer_count buffers, $level levels between the branch buffers and the trunk, [llength $sinks] trunk loads"

# Legalize the new buffers and join their supplies
detailed_placement
global_connect
