# Scan chain lengths traced through the netlist

set failures {}

proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Return the next chain element reached from a net through buffers and inverters: a list of the kind
# (flop, block, port), the object and the inversions on the way.
proc next_elements {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set cell [$master getName]
        if {[$master isBlock]} {
            if {[string match {scan_in*} $pin]} {
                lappend found [list block $iterm $inverted]
            }
        } elseif {$pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell -> kind]} {
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
            if {$output ne "" && $output ne "NULL"} {
                lappend found {*}[next_elements $output [expr {$inverted ^ ($kind eq "inv")}]]
            }
        }
    }
    return $found
}

# Follow one chain from its input port to its output port
proc trace {block port block_lengths} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list error "$port is not connected"]
    }
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set blocks {}
    while {1} {
        set found [next_elements $net $inverted]
        if {[llength $found] != 1} {
            set names {}
            foreach element $found {
                lassign $element kind object
                lappend names "$kind [$object getName]"
            }
            return [list error "$port: [llength $found] chain elements follow net [$net getName] after $length flops ([join $names {, }])"]
        }
        lassign [lindex $found 0] kind object inverted
        switch $kind {
            port {
                return [list ok $length $inverted [$object getName] $blocks]
            }
            flop {
                incr length
                set net [[$object findITerm Q] getNet]
                if {$net eq "NULL"} {
                    return [list error "$port: Q of [$object getName] is open after $length flops"]
                }
            }
            block {
                set pin [[$object getMTerm] getName]
                set inner [string map {scan_in scan_out} $pin]
                if {![dict exists $block_lengths $pin]} {
                    return [list error "$port: no chain of the partition behind $pin"]
                }
                lassign [dict get $block_lengths $pin] inner_length inner_inverted
                incr length $inner_length
                set inverted [expr {$inverted ^ $inner_inverted}]
                lappend blocks "[[$object getInst] getName]/$pin"
                set net [[[$object getInst] findITerm $inner] getNet]
                if {$net eq "NULL"} {
                    return [list error "$port: [[$object getInst] getName]/$inner is open"]
                }
            }
        }
        if {$length > 100000} {
            return [list error "$port: the chain loops"]
        }
    }
}

proc trace_level {block chains block_lengths} {
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set result [trace $block "scan_in\[$chain\]" $block_lengths]
        if {[lindex $result 0] eq "error"} {
            lappend ::failures [lindex $result 1]
            puts "chains: [lindex $result 1]"
            continue
        }
        lassign $result status length inverted end blocks
        puts [format "chains: %-12s -> %-13s %5d flops%s%s" "scan_in\[$chain\]" $end $length \
            [expr {$inverted ? ", inverted" : ""}] [expr {[llength $blocks] ? " through [join $blocks {, }]" : ""}]]
        if {$end ne "scan_out\[$chain\]"} {
            lappend ::failures "scan_in\[$chain\] ends at $end"
        }
        dict set lengths "scan_in\[$chain\]" [list $length $inverted]
    }
    return $lengths
}

# Trace the partition's chains, then the top's through the four partitions
puts "chains: partition $::env(CHAINS_QUAD_ODB)"
set quad_lengths [trace_level [load $::env(CHAINS_QUAD_ODB)] 4 {}]
set out [open $::env(CHAINS_OUT) w]
dict for {port figures} $quad_lengths {
    puts $out "quad $port [join $figures { }]"
}
if {$::env(CHAINS_TOP_ODB) ne ""} {
    puts "chains: top $::env(CHAINS_TOP_ODB)"
    set top_lengths [trace_level [load $::env(CHAINS_TOP_ODB)] 17 $quad_lengths]
    dict for {port figures} $top_lengths {
        puts $out "top $port [join $figures { }]"
    }
}
close $out
if {[llength $failures]} {
    puts "CHECK scan: FAIL [join $failures {; }]"
    exit 1
}
