# desman-lmu top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 16,000 cells at this level, doubled as a ceiling for synthesis settings
cells = 32000

[limits]
# 3% per rail in all, shared between the partition and the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# status to the sequencer
[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

# read return
[[timing.port]]
name = ["rd_valid", "rd_tag", "rd_data"]
modes = ["func"]
output_ns = [0.0, 3.2]

# command and write data
[[timing.port]]
name = ["cmd_*", "rd_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
output_ns = [0.0, 2.5]

# every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# one 16-word access a cycle: 512 bits at 140 MHz
[[goal]]
figure = "bench_throughput_gbps"
min = 71.68

# outline fixed at RTL freeze: two partition pairs, the 1,150 um spine and 25 um channels (3,083.52 x 1,848.42 um)
[[goal]]
figure = "die_area_um2"
max = 5699641
