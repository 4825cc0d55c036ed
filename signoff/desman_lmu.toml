# Top-level sign-off

include = "signoff/desman_lmu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/base/1_2_yosys.v"
odb = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/base/6_final.odb"
gds = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/desman_lmu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/desman_lmu.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "lmu_quad"
lef = "build/lmu_quad/views/lmu_quad.lef"
gds = "build/lmu_quad/results/ihp-sg13g2/lmu_quad/base/6_final.gds"
lib = { slow = "build/lmu_quad/views/lmu_quad_slow.lib", typical = "build/lmu_quad/views/lmu_quad_typ.lib", fast = "build/lmu_quad/views/lmu_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# resets: asserted at once, released through a synchronizer in each clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous by the specification"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "every synchronized reset is forced inactive while scan_en is high"

# register-port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "four-phase handshake: request and acknowledge levels cross through two flops"

# data held stable while its level is up
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.read_hold"]
reason = "address, write data and read data are held while the request or acknowledge level is up"

# The chip grid can join the TopMetal2 straps only at the east and west die
# edges, so the static drop is read with the supply fed there alone. Written
# by flow/desman_lmu/supply_sources.tcl from the floorplan's grid.
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 62.74],
  ["TopMetal2", 1.00, 138.34],
  ["TopMetal2", 1.00, 213.94],
  ["TopMetal2", 1.00, 289.54],
  ["TopMetal2", 1.00, 365.14],
  ["TopMetal2", 1.00, 440.74],
  ["TopMetal2", 1.00, 516.34],
  ["TopMetal2", 1.00, 591.94],
  ["TopMetal2", 1.00, 667.54],
  ["TopMetal2", 1.00, 743.14],
  ["TopMetal2", 1.00, 818.74],
  ["TopMetal2", 1.00, 894.34],
  ["TopMetal2", 1.00, 969.94],
  ["TopMetal2", 1.00, 1045.54],
  ["TopMetal2", 1.00, 1121.14],
  ["TopMetal2", 1.00, 1196.74],
  ["TopMetal2", 1.00, 1272.34],
  ["TopMetal2", 1.00, 1347.94],
  ["TopMetal2", 1.00, 1423.54],
  ["TopMetal2", 1.00, 1499.14],
  ["TopMetal2", 1.00, 1574.74],
  ["TopMetal2", 1.00, 1650.34],
  ["TopMetal2", 1.00, 1725.94],
  ["TopMetal2", 1.00, 1801.54],
  ["TopMetal2", 3082.52, 62.74],
  ["TopMetal2", 3082.52, 138.34],
  ["TopMetal2", 3082.52, 213.94],
  ["TopMetal2", 3082.52, 289.54],
  ["TopMetal2", 3082.52, 365.14],
  ["TopMetal2", 3082.52, 440.74],
  ["TopMetal2", 3082.52, 516.34],
  ["TopMetal2", 3082.52, 591.94],
  ["TopMetal2", 3082.52, 667.54],
  ["TopMetal2", 3082.52, 743.14],
  ["TopMetal2", 3082.52, 818.74],
  ["TopMetal2", 3082.52, 894.34],
  ["TopMetal2", 3082.52, 969.94],
  ["TopMetal2", 3082.52, 1045.54],
  ["TopMetal2", 3082.52, 1121.14],
  ["TopMetal2", 3082.52, 1196.74],
  ["TopMetal2", 3082.52, 1272.34],
  ["TopMetal2", 3082.52, 1347.94],
  ["TopMetal2", 3082.52, 1423.54],
  ["TopMetal2", 3082.52, 1499.14],
  ["TopMetal2", 3082.52, 1574.74],
  ["TopMetal2", 3082.52, 1650.34],
  ["TopMetal2", 3082.52, 1725.94],
  ["TopMetal2", 3082.52, 1801.54]
]
sources.VSS = [
  ["TopMetal2", 1.00, 24.94],
  ["TopMetal2", 1.00, 100.54],
  ["TopMetal2", 1.00, 176.14],
  ["TopMetal2", 1.00, 251.74],
  ["TopMetal2", 1.00, 327.34],
  ["TopMetal2", 1.00, 402.94],
  ["TopMetal2", 1.00, 478.54],
  ["TopMetal2", 1.00, 554.14],
  ["TopMetal2", 1.00, 629.74],
  ["TopMetal2", 1.00, 705.34],
  ["TopMetal2", 1.00, 780.94],
  ["TopMetal2", 1.00, 856.54],
  ["TopMetal2", 1.00, 932.14],
  ["TopMetal2", 1.00, 1007.74],
  ["TopMetal2", 1.00, 1083.34],
  ["TopMetal2", 1.00, 1158.94],
  ["TopMetal2", 1.00, 1234.54],
  ["TopMetal2", 1.00, 1310.14],
  ["TopMetal2", 1.00, 1385.74],
  ["TopMetal2", 1.00, 1461.34],
  ["TopMetal2", 1.00, 1536.94],
  ["TopMetal2", 1.00, 1612.54],
  ["TopMetal2", 1.00, 1688.14],
  ["TopMetal2", 1.00, 1763.74],
  ["TopMetal2", 3082.52, 24.94],
  ["TopMetal2", 3082.52, 100.54],
  ["TopMetal2", 3082.52, 176.14],
  ["TopMetal2", 3082.52, 251.74],
  ["TopMetal2", 3082.52, 327.34],
  ["TopMetal2", 3082.52, 402.94],
  ["TopMetal2", 3082.52, 478.54],
  ["TopMetal2", 3082.52, 554.14],
  ["TopMetal2", 3082.52, 629.74],
  ["TopMetal2", 3082.52, 705.34],
  ["TopMetal2", 3082.52, 780.94],
  ["TopMetal2", 3082.52, 856.54],
  ["TopMetal2", 3082.52, 932.14],
  ["TopMetal2", 3082.52, 1007.74],
  ["TopMetal2", 3082.52, 1083.34],
  ["TopMetal2", 3082.52, 1158.94],
  ["TopMetal2", 3082.52, 1234.54],
  ["TopMetal2", 3082.52, 1310.14],
  ["TopMetal2", 3082.52, 1385.74],
  ["TopMetal2", 3082.52, 1461.34],
  ["TopMetal2", 3082.52, 1536.94],
  ["TopMetal2", 3082.52, 1612.54],
  ["TopMetal2", 3082.52, 1688.14],
  ["TopMetal2", 3082.52, 1763.74]
]
