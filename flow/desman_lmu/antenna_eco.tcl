# Antenna repair after the routed ECO

# Runs in a session of its own on the routed, repaired and filled
# database, and writes it back. Diodes are set beside the gates of the
# nets that break an antenna rule on their routed wires, and the detailed
# router routes what changed. The repair after global routing cannot
# foresee the detailed routes (34 nets broke a rule in t19), and inside the
# ECO's session the repair failed wherever it was tried: after the ECO's
# detailed route the diodes' guides came out marked as congested
# (DRT-0352), ahead of the timing repair it left the estimate inconsistent
# (EST-0104), and after the legalization the router found no access point
# for a pin beside a new cell (DRT-1231). A session of its own starts with
# no congested guide.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

remove_fillers
for {set round 1} {$round <= $::env(TOP_ANTENNA_ECO_ROUNDS)} {incr round} {
  set before [check_antennas]
  puts "antenna_eco: round $round, $before nets break an antenna rule"
  if {$before == 0} {
    break
  }
  repair_antennas $::env(TOP_ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(TOP_ECO_ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_antenna_drc.rpt \
    -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) -verbose 1
}

# cut pairs that sign-off's extraction would merge
source $::env(TOP_HOOKS)/cut_pairs.tcl
repair_cut_pairs {Via1 Via2 Via3 Via4} 0.22 $::env(TOP_ECO_ROUTE_ITERATIONS)

set after [check_antennas -report_file $::env(REPORTS_DIR)/5_antenna_eco.log]
puts "antenna_eco: $after nets break an antenna rule after the repair"
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
