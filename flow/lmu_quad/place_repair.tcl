# Placement timing repair

source $::env(LMU_HOOKS)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [stage_margin placement]
puts "place: repairing setup to a margin of $::env(SETUP_SLACK_MARGIN) ns"

# strengthen weak drivers of long nets
source $::env(LMU_SOURCE)/flow/common/strong_drivers.tcl
strong_drivers $::env(LMU_STRONG_LENGTH) $::env(LMU_STRONG_STRENGTH)

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# join the new buffers' supplies
global_connect
