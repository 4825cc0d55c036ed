# Clock skew and insertion delay

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set quads {u_quad0 u_quad1 u_quad2 u_quad3}
set findings {}

proc verdict {findings} {
    if {[llength $findings]} {
        puts "CHECK clock-tree-$::level-$::corner: FAIL [join $findings {; }]"
        exit 1
    }
    puts "CHECK clock-tree-$::level-$::corner: PASS"
    exit 0
}

proc nanoseconds {seconds} {
    return [expr {$seconds * 1e9}]
}

# Print minimum, mean, maximum and skew of a group of clock pins and return {min mean max}
proc report_group {label times} {
    set count [llength $times]
    if {!$count} {
        verdict [list "no $label found"]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts [format "clock: %-5s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $::corner $label $count [nanoseconds $low] \
        [nanoseconds $mean] [nanoseconds $high] [nanoseconds [expr {$high - $low}]]]
    return [list $low $mean $high]
}

# Load one corner's cells
# Only one corner is loaded, because the arrival helpers mix corners once several are defined.
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $corner]} {
    verdict [list "unknown corner $corner"]
}
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
if {$level eq "desman_lmu"} {
    set view $::env(CLOCK_VIEWS)/lmu_quad_$corner.lib
    puts "clock: partition view $view"
    read_liberty $view
}

# Read the database
puts "clock: $level at the $corner corner, database $::env(CLOCK_ODB)"
read_db $::env(CLOCK_ODB)
if {$::env(CLOCK_EDIT) ne ""} {
    puts "clock: applying $::env(CLOCK_EDIT)"
    source $::env(CLOCK_EDIT)
}

# Read the constraints with the tree built
set ::clock_tree_built 1
puts "clock: constraints $::env(CLOCK_SDC)"
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Annotate parasitics
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "placement"} {
    puts "clock: placement parasitics with $::env(CLOCK_RC)"
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
} else {
    puts "clock: parasitics $parasitics"
    read_spef $parasitics
    source tests/annotation.tcl
    set unannotated [unannotated_drivers]
    if {$unannotated < 0} {
        verdict [list "no parasitic annotation report"]
    }
    puts "clock: $unannotated drivers without parasitics"
    if {$unannotated > 0} {
        lappend findings "$unannotated drivers without parasitics"
    }
}

# Collect the latency of every sink, midway between early and late
# Partition instances are left out of the top's sinks, as they are in the port budgets.
set skip {}
if {$level eq "desman_lmu"} {
    set skip [::clock_arrival::macros]
}
set sinks [::clock_arrival::latencies $skip]
set macros [::clock_arrival::macros]
puts [format "clock: %-5s %-22s %6s %8s %8s %8s %8s" corner sinks count "min ns" "mean ns" "max ns" "skew ns"]

if {$level eq "lmu_quad"} {
    # Report registers and SRAMs of the partition
    if {![dict exists $sinks clk]} {
        verdict [list "clk reaches no register"]
    }
    set groups [dict create registers {} SRAMs {}]
    dict for {pin corners} [dict get $sinks clk] {
        set time [lindex [dict values $corners] 0]
        set group [expr {[[[$pin instance] cell] name] in $macros ? "SRAMs" : "registers"}]
        dict lappend groups $group $time
    }
    report_group "clk registers" [dict get $groups registers]
    report_group "clk SRAMs" [dict get $groups SRAMs]
    report_group "clk all sinks" [concat {*}[dict values $groups]]

    # Compare with the insertion delay that the top assumes
    if {[file exists $::env(CLOCK_VIEWS)/lmu_quad_$corner.lib]} {
        set ::env(TOP_QUAD_VIEWS) $::env(CLOCK_VIEWS)
        source flow/desman_lmu/latency.tcl
        puts [format "clock: %-5s the top's view of the partition gives %.3f ns" $corner [partition_insertion $corner]]
    }
    verdict $findings
}

# Report the top's own registers on each clock
foreach clock {clk reg_clk} {
    if {![dict exists $sinks $clock]} {
        verdict [list "$clock reaches no top register"]
    }
    set times [lmap corners [dict values [dict get $sinks $clock]] {lindex [dict values $corners] 0}]
    set range($clock) [report_group "$clock top registers" $times]
}
lassign $range(clk) top_low top_mean top_high

# Add each partition's insertion delay to the arrival at its clock pin
set ::env(TOP_QUAD_VIEWS) $::env(CLOCK_VIEWS)
source flow/desman_lmu/latency.tcl
set insertion [partition_insertion $corner]
puts [format "clock: %-5s partition insertion %.3f ns, mean of the view's min and max clock tree paths" $corner \
    $insertion]
puts [format "clock: %-5s %-8s %10s %10s %10s %14s" corner partition "pin ns" "insertion" "registers" "from top mean"]
set registers {}
foreach quad $quads {
    set pin [sta::find_pin $quad/clk]
    if {$pin eq "NULL" || $pin eq ""} {
        verdict [list "$quad has no clock pin"]
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk]} {
        verdict [list "clk does not reach $quad/clk"]
    }
    set time [nanoseconds [lindex [dict values [dict get $arrival clk]] 0]]
    set total [expr {$time + $insertion}]
    dict set registers $quad $total
    puts [format "clock: %-5s %-8s %10.3f %10.3f %10.3f %+14.3f" $corner $quad $time $insertion $total \
        [expr {$total - [nanoseconds $top_mean]}]]
}

# Pass when every partition's registers lie within the top registers' range on clk and within the spread limit
set low [nanoseconds $top_low]
set high [nanoseconds $top_high]
set limit $::env(CLOCK_SPREAD_LIMIT)
puts [format "clock: %-5s pass when every partition lies within %.3f to %.3f ns and within %.3f ns of the others" \
    $corner $low $high $limit]
dict for {quad total} $registers {
    if {$total < $low || $total > $high} {
        lappend findings [format "%s registers at %.3f ns, outside the top's %.3f to %.3f ns" $quad $total $low $high]
    }
}
set order [lsort -real -stride 2 -index 1 $registers]
lassign [lrange $order 0 1] earliest early_time
lassign [lrange $order end-1 end] latest late_time
set spread [expr {$late_time - $early_time}]
puts [format "clock: %-5s partition spread %.3f ns, %s earliest, %s latest" $corner $spread $earliest $latest]
if {$spread > $limit} {
    lappend findings [format "partitions spread %.3f ns, above %.3f ns (%s earliest, %s latest)" $spread $limit \
        $earliest $latest]
}
verdict $findings
