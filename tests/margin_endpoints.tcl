# Endpoints that met the placement margin and fail routed setup

set ::env(TIMING_CHECK) margin-endpoints
source tests/load_timing.tcl
set endpoints_file $::env(MARGIN_ENDPOINTS)

switch $::env(MARGIN_STEP) {
    routed {
        if {[info exists ::env(MARGIN_ROUTED_EDIT)]} {
            puts "margin: applying $::env(MARGIN_ROUTED_EDIT)"
            source $::env(MARGIN_ROUTED_EDIT)
        }

        # List every endpoint that fails setup before post-route repair
        set failing [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
        set out [open $endpoints_file w]
        foreach path $failing {
            puts $out [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        close $out
        if {[llength $failing]} {
            puts [format "margin: %d endpoints fail routed setup, worst slack %.3f ns" [llength $failing] \
                [get_property [lindex $failing 0] slack]]
        } else {
            puts "margin: no endpoint fails routed setup"
        }
    }
    placed {
        # Look up each failing endpoint's setup slack at placement
        set margin $::env(MARGIN_NS)
        set offenders 0
        set compared 0
        set absent 0
        set in [open $endpoints_file r]
        while {[gets $in line] >= 0} {
            lassign $line name routed
            set object [get_pins -quiet $name]
            if {$object eq ""} { set object [get_ports -quiet $name] }
            if {$object eq ""} {
                incr absent
                continue
            }
            incr compared
            set paths [find_timing_paths -path_delay max -to $object]
            if {![llength $paths]} continue
            set placed [get_property [lindex $paths 0] slack]
            if {$placed >= $margin} {
                incr offenders
                if {$offenders <= 20} {
                    puts [format "margin: %s: %.3f ns at placement, %.3f ns routed" $name $placed $routed]
                }
            }
        }
        close $in
        puts "margin: $compared failing endpoints looked up at placement, $absent not in the placed design"
        puts "margin: $offenders of them had at least $margin ns at placement"
        if {$::env(MARGIN_NOTE) ne ""} {
            puts "margin: note: $::env(MARGIN_NOTE)"
        }
        if {$offenders} {
            puts "CHECK margin-endpoints: FAIL $offenders endpoints met the placement margin of $margin ns but fail routed setup"
            exit 1
        }
        puts "CHECK margin-endpoints: PASS"
    }
}
