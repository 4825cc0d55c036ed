# Targets case: a chain cut in the middle

# Take the scan data pin of a flop halfway along chain 2 off its net
set block [ord::get_db_block]
set channel [open $::env(LMU_SCAN_ORDER)]
set rows [lsearch -all -inline -regexp [split [read $channel] \n] {^2\t}]
close $channel
set name [lindex [split [lindex $rows [expr {[llength $rows] / 2}]] \t] 2]
[[$block findInst $name] findITerm SCD] disconnect
