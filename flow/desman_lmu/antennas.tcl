# Antenna repair after global routing

# Repair with a 30% margin on the ratio, as in the partition, since each
# later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
