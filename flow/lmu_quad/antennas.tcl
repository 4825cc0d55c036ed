# Antenna repair

# Give a diode to each gate that the global route's repair put on a
# partition or SRAM input
global_route -start_incremental
source $::env(LMU_HOOKS)/diodes.tcl
global_route -end_incremental

# Repair with a 30% margin on the ratio, since each later repair costs another detailed route
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
