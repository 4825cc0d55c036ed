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

# strengthen weak drivers of long nets
source $::env(TOP_ROOT)/flow/common/strong_drivers.tcl
strong_drivers $::env(TOP_STRONG_LENGTH) $::env(TOP_STRONG_STRENGTH)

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

# Legalize the repaired cells inside their fences. Where the repair's
# buffers crowd the cluster fence, the legalizer can find no site for a
# register there (DPL-0017 in t19, under the north pin field, also with
# its window at 2,000 by 400 um), and the fences are released.
source $::env(TOP_HOOKS)/regroup.tcl
legalize_in_fences place
puts "place: placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max

# join the new buffers' supplies
global_connect
