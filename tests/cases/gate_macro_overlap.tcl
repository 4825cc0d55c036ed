# Gate case: overlapping macros

# Move the second SRAM of the north row halfway onto the first
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
set first [[$block findInst [lindex $banks 0]] getBBox]
set second [$block findInst [lindex $banks 1]]
$second setPlacementStatus PLACED
$second setLocation [expr {[$first xMin] + [$first getDX] / 2}] [$first yMin]
$second setPlacementStatus FIRM
