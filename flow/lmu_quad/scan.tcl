# Scan flops

set block [ord::get_db_block]

# Keep synchronizer flops out of the chains
# Reset synchronizers and the first stage of a crossing synchronizer must not shift: a 0 shifted through a
# reset synchronizer clears the chains, and a first stage must not end a chain.
set kept {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $::env(LMU_SCAN_EXCLUDE) {
        if {[regexp $pattern [$inst getName]]} {
            lappend kept $inst
            break
        }
    }
}
foreach inst $kept { $inst setDoNotTouch 1 }
puts "scan: [llength $kept] synchronizer flops stay plain"

# Swap the remaining flops for their scan twins before the grid, since scan_replace crashes on IHP once
# the grid exists.
scan_replace
foreach inst $kept { $inst setDoNotTouch 0 }

# Tie every scan enable to scan_en
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [regexp {gcp} [$master getName]]} {
        incr plain_flops
        continue
    }
    if {[$enable getNet] eq "NULL"} { $enable connect $scan_en }
    incr scan_flops
}
puts "scan: $scan_flops scan flops on scan_en, $plain_flops other sequential cells"
