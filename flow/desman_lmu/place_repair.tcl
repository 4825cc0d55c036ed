# Placement timing repair

# Repair setup to the technology set-up's placement margin, so that an
# endpoint that meets it here still meets zero after the clock tree and routing.
set margins [open $::env(TOP_TECH)/margins.tsv]
foreach line [split [read $margins] \n] {
  lassign [split $line \t] stage margin
  if {$stage eq "placement"} {
    set ::env(SETUP_SLACK_MARGIN) $margin
  }
}
close $margins
puts "place: repairing setup to a margin of $::env(SETUP_SLACK_MARGIN) ns"

source $::env(TOP_HOOKS)/buffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# take out the rebuffer chains that the repair left
puts "place: [remove_rebuffer_chains] chained rebuffer cells removed"
estimate_parasitics -placement
report_worst_slack -max
report_tns

# legalize the repaired cells inside their fences
# The repair's buffers crowd the cluster fence where the return buses meet
# it: with the stock window of 500 sites and 100 rows, t19 left a fanout
# buffer there without a legal site (DPL-0017). The wider window lets the
# legalizer reach free rows further off; cells with room close by still
# land close by.
source $::env(TOP_HOOKS)/regroup.tcl
detailed_placement -max_displacement $::env(TOP_DPL_MAX_DISPLACEMENT)
puts "place: placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max

# join the new buffers' supplies
global_connect
