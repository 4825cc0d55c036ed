name,figure,value
desman_lmu,bench_idle_end_ns,10972.3
desman_lmu,bench_idle_start_ns,259.3
desman_lmu,bench_steady_end_ns,26256.1
desman_lmu,bench_steady_start_ns,4780.1
desman_lmu,bench_throughput_gbps,71.689
desman_lmu,cell_area_um2,1.04654e+06
desman_lmu,core_area_um2,5.5929e+06
desman_lmu,die_area_um2,5.69964e+06
desman_lmu,excepted_endpoints,356
desman_lmu,exceptions,18
desman_lmu,hold_slack_ns,0.051862
desman_lmu,max_delays_ns,47.142
desman_lmu,period_ns,7.142
desman_lmu,power_mw,195.719
desman_lmu,setup_slack_ns,-0.131156
desman_lmu,synth_cells,37469
desman_lmu,timed_endpoints,34237
desman_lmu,wire_length_um,5.69513e+06
lmu_quad,bench_idle_end_ns,10972.3
lmu_quad,bench_idle_start_ns,259.3
lmu_quad,bench_steady_end_ns,26256.1
lmu_quad,bench_steady_start_ns,4780.1
lmu_quad,bench_throughput_gbps,71.689
lmu_quad,cell_area_um2,284211
lmu_quad,core_area_um2,844835
lmu_quad,die_area_um2,860632
lmu_quad,excepted_endpoints,0
lmu_quad,exceptions,2
lmu_quad,hold_slack_ns,0.073625
lmu_quad,period_ns,7.142
lmu_quad,power_mw,25.834
lmu_quad,setup_slack_ns,0.090913
lmu_quad,synth_cells,9374
lmu_quad,timed_endpoints,11456
lmu_quad,wire_length_um,766784
