# Scan flops

set block [ord::get_db_block]

# Keep synchronizer flops and the reset distribution out of the chains. A 0
# shifted through them would clear the chains, here or in the partitions, and
# a crossing's first stage must not shift or end a chain.
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $::env(TOP_SCAN_EXCLUDE) [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "scan: [llength $kept] synchronizer and reset flops stay plain"

# Swap every other flop for its scan twin before the grid, since
# scan_replace crashes on this kit once the grid exists.
scan_replace
foreach inst $kept {
  $inst setDoNotTouch 0
}

# tie every scan enable to scan_en
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *gcp* [$master getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    incr plain_flops
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en
  }
  incr scan_flops
}
puts "scan: $scan_flops scan flops on scan_en, $plain_flops plain flops"
