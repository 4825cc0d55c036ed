# lmu_quad functional mode

source /opt/signoff/sdc.tcl

# clk
set period 7.142
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en low, since scan is off in functional operation. scan_en is static here and reaches the
# test enable of every clock gate, which is clocked ahead of the registers, so timing it at this period
# would be a false constraint; the shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the quad's registers. Every port but ctl_clk_en is
# registered on both sides, and the top takes 70% of the period on each side.
set outside [at_mean_arrival clk]
set top_share [expr {0.70 * $period}]

# requests from the top's butterfly stages
set requests [get_ports {req_pass req_write req_vector req_thread[*] req_valid[*] req_bank[*] req_addr[*] req_wdata[*]}]
set_input_delay {*}$outside -max $top_share $requests
set_input_delay {*}$outside -min 0.0 $requests

# read returns to the top's return stages
set returns [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$outside -max $top_share $returns
set_output_delay {*}$outside -min 0.0 $returns

# context access
set context_in [get_ports {cfg_valid cfg_write cfg_lane[*] cfg_thread[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $top_share $context_in
set_input_delay {*}$outside -min 0.0 $context_in
set context_out [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -max $top_share $context_out
set_output_delay {*}$outside -min 0.0 $context_out

# hold
set_input_delay {*}$outside -max $top_share [get_ports ctl_hold]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_hold]

# Give ctl_clk_en the top half of the period, not 70%. It drives the enable of the root clock gate,
# which is clocked beside the clock pin, ahead of the registers whose mean arrival the budget counts
# from, so this path is short by the quad's insertion delay. The top launches it near the partition's
# clock pin to match.
set gate_share [expr {0.50 * $period}]
set_input_delay {*}$outside -max $gate_share [get_ports ctl_clk_en]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_clk_en]

# rst_n is a timed reset: the top releases it from a register in the same cycle at all four quads, so it
# is checked for recovery and removal at every flop rather than bounded as an asynchronous input.
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
