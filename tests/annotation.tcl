# Parasitic annotation

# Return the number of drivers that have no parasitics, or -1 when the
# report cannot be read. An output that drives no net, such as the clock
# tree builder's dummy loads (clkload*), has no wire to extract and is left
# out. Each counted driver is printed.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        return -1
    }
    set count 0
    set open 0
    set section 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {[string match "Found *" $name]} {
            incr section
            continue
        }
        if {$name eq "" || $section == 0} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [$pin net] eq "NULL"} {
            incr open
            continue
        }
        puts "annotation: no parasitics on $name"
        incr count
    }
    puts "annotation: $listed drivers listed, $open of them drive no net"
    return $count
}
