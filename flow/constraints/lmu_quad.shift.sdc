# lmu_quad scan shift mode

source /opt/signoff/sdc.tcl

# clk
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en high, which selects the scan data of every flop and opens every clock gate for shifting.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the quad's registers, with the top taking 70% of
# the period on each side as in the functional mode.
set outside [at_mean_arrival clk]
set top_share [expr {0.70 * $period}]

# scan chains
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets, so that no port is left unconstrained while shifting.
set functional_in [get_ports {req_pass req_write req_vector req_thread[*] req_valid[*] req_bank[*] req_addr[*] req_wdata[*] cfg_valid cfg_write cfg_lane[*] cfg_thread[*] cfg_wdata[*] ctl_hold}]
set_input_delay {*}$outside -max $top_share $functional_in
set_input_delay {*}$outside -min 0.0 $functional_in
set functional_out [get_ports {ret_valid ret_data[*] cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -max $top_share $functional_out
set_output_delay {*}$outside -min 0.0 $functional_out

# ctl_clk_en drives the enable of the root clock gate directly, and rst_n is a timed reset, checked for
# recovery and removal at every flop, as in the functional mode.
set_input_delay {*}$outside -max $top_share [get_ports {ctl_clk_en rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_clk_en rst_n}]
