# desman-lmu lane-quad partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 14,000 cells, doubled as a ceiling for synthesis settings
cells = 28000

[limits]
# 3% per rail in all, shared between the partition and the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# rectangle fixed at RTL freeze for 52% utilization (956.64 x 899.64 um)
[[goal]]
figure = "die_area_um2"
max = 860632
