# Antenna repair after global routing

# Repair with a 60% margin on the ratio, since each later repair costs
# another detailed route. At 30%, as in the partition, the detailed route
# of t17 left 32 nets above the limit (ratios up to 291 against 200).
repair_antennas -iterations 5 -ratio_margin 60
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
