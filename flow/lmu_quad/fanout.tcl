# Fanout trees

# Split sinks into groups of at most the fanout limit by halving along the longer side
proc split_sinks {sinks} {
    set count [llength $sinks]
    if {$count <= $::fanout_limit} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set groups [expr {($count + $::fanout_limit - 1) / $::fanout_limit}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_sinks [lrange $sinks 0 $first-1]] [split_sinks [lrange $sinks $first end]]]
}

# Drive each group from a new buffer at its centre and return the buffers' inputs as the next sinks
# A net must not share its buffer's name, since the netlist would then declare one name twice.
proc buffer_level {sinks master stage type} {
    set block [ord::get_db_block]
    set inputs {}
    foreach group [split_sinks $sinks] {
        set name "${stage}_$::fanout_buffer_count"
        incr ::fanout_buffer_count
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType $type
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

# Give a pin with its location as a sink
proc sink {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $iterm $x $y]
}

set ::fanout_limit $::env(LMU_FANOUT_LIMIT)
if {![info exists ::fanout_buffer_count]} { set ::fanout_buffer_count 0 }
