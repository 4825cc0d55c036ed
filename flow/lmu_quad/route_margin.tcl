# Global route repair margin

source $::env(LMU_HOOKS)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [stage_margin route]
puts "route: repairing setup to a margin of $::env(SETUP_SLACK_MARGIN) ns"


# Diodes at the partition and SRAM inputs, ahead of the route
source $::env(LMU_HOOKS)/diodes.tcl
