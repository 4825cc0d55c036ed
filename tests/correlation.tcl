# Placement-estimated against extracted path delay

set ::env(TIMING_CHECK) correlation
source tests/load_timing.tcl
set paths_file $::env(CORRELATION_PATHS)

# Return the delay of a path and the input pins that it passes
# The delay counts from the launching clock edge, so it holds the clock tree and the clock-to-output delay, but
# not a port's external delay.
proc path_figures {path} {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set launch 0.0
    if {[get_ports -quiet [get_full_name $first]] ne ""} {
        set launch [get_property [lindex $points 0] arrival]
    }
    set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    set pins {}
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
            lappend pins [get_full_name $pin]
        }
    }
    return [list $delay $pins]
}

switch $::env(CORRELATION_STEP) {
    estimate {
        # Time the worst setup paths, one per endpoint, with the estimate loaded
        set count $::env(CORRELATION_COUNT)
        set found [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack]
        set found [lrange $found 0 [expr {$count - 1}]]
        if {[llength $found] < $count} {
            stop correlation "only [llength $found] setup paths found, not $count"
        }
        set out [open $paths_file w]
        foreach path $found {
            lassign [path_figures $path] delay pins
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $out [list $start $pins $end $delay [get_property $path slack]]
        }
        close $out
        puts "correlation: [llength $found] paths written to $paths_file"
        puts [format "correlation: worst slack %.3f ns, 500th %.3f ns" [get_property [lindex $found 0] slack] \
            [get_property [lindex $found end] slack]]
    }
    compare {
        # Demand extracted parasitics on every driver
        source tests/annotation.tcl
        set unannotated [unannotated_drivers]
        if {$unannotated < 0} {
            stop correlation "no parasitic annotation report"
        }
        puts "correlation: $unannotated drivers without reference parasitics"
        if {$parasitics eq "spef" && $unannotated > 0} {
            stop correlation "$unannotated drivers without extracted parasitics"
        }

        # Time the same paths again, through the same pins, with the other parasitics
        set limit $::env(CORRELATION_LIMIT_PCT)
        set outside 0
        set compared 0
        set missing 0
        set worst_ratio 1.0
        set worst_line ""
        set in [open $paths_file r]
        while {[gets $in line] >= 0} {
            lassign $line start pins end estimate slack
            set through {}
            foreach pin $pins {
                lappend through -through [get_pins $pin]
            }
            set from [get_pins -quiet $start]
            if {$from eq ""} { set from [get_ports -quiet $start] }
            set to [get_pins -quiet $end]
            if {$to eq ""} { set to [get_ports -quiet $end] }
            set found {}
            if {$from ne "" && $to ne ""} {
                set found [find_timing_paths -path_delay max -from $from {*}$through -to $to]
            }
            if {![llength $found]} {
                incr missing
                puts "correlation: no path from $start to $end through the same pins"
                continue
            }
            set delay [lindex [path_figures [lindex $found 0]] 0]
            incr compared
            set ratio [expr {$delay > 0.0 ? $estimate / $delay : 1.0}]
            set deviation [expr {abs($ratio - 1.0) * 100.0}]
            set text [format "%s -> %s: estimated %.3f ns, reference %.3f ns, ratio %.3f" $start $end \
                $estimate $delay $ratio]
            if {$deviation > $limit} {
                incr outside
                if {$outside <= 10} { puts "correlation: outside: $text" }
            }
            if {abs($ratio - 1.0) > abs($worst_ratio - 1.0)} {
                set worst_ratio $ratio
                set worst_line $text
            }
        }
        close $in
        puts "correlation: $compared paths compared, $outside outside $limit%, $missing not found"
        puts "correlation: worst ratio $worst_line"
        if {$::env(CORRELATION_NOTE) ne ""} {
            puts "correlation: note: $::env(CORRELATION_NOTE)"
        }
        set failures {}
        if {$compared == 0} {
            lappend failures "no path could be timed again"
        }
        if {$missing} {
            lappend failures "$missing paths not found with the reference parasitics"
        }
        if {$outside} {
            lappend failures [format "%d of %d paths outside %s%%, worst ratio %.3f" $outside $compared $limit \
                $worst_ratio]
        }
        if {[llength $failures]} {
            puts "CHECK correlation: FAIL [join $failures {; }]"
            exit 1
        }
        puts "CHECK correlation: PASS"
    }
}
