# Clock arrival at the top's registers and at the partitions

# A partition's registers see the clock at its clock pin plus the
# partition's own insertion delay, which its Liberty view gives as
# min_clock_tree_path and max_clock_tree_path; their mean is used here. The
# tree is balanced when that sum equals the mean arrival at the top's own
# registers, which ::clock_arrival::measure (the signoff SDC helpers,
# sourced by the SDC) gives for each corner.
proc partition_insertion {corner} {
  set channel [open $::env(TOP_QUAD_VIEWS)/lmu_quad_${corner}.lib]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  set times {}
  foreach {- value} $values {
    lappend times $value
  }
  if {[llength $times] != 2} {
    error "latency: lmu_quad_${corner}.lib has [llength $times] clock tree path values, not 2"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc report_partition_balance {title} {
  lassign [::clock_arrival::measure clk] name pins means
  puts "latency: $title, [dict size $pins] top registers on clk"
  set worst 0.0
  dict for {corner mean} $means {
    set insertion [partition_insertion $corner]
    puts [format "latency:   %s top registers mean %.3f ns; partition insertion %.3f ns" $corner [expr {$mean * 1e9}] $insertion]
    foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
      set pin [sta::find_pin $quad/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set time [expr {[dict get $arrival clk $corner] * 1e9}]
      set offset [expr {$time + $insertion - $mean * 1e9}]
      set worst [expr {max($worst, abs($offset))}]
      puts [format "latency:   %s %s clock pin %.3f ns, its registers %.3f ns, %+.3f ns from the top's mean" \
        $corner $quad $time [expr {$time + $insertion}] $offset]
    }
  }
  return $worst
}
