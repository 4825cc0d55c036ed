# Top-level sign-off of ECO 1 (release 1.4): release 1.3's routed top with the conflict
# counters added by a functional ECO (flow/desman_lmu/eco1.tcl). The limits are the top's own,
# the modes, corners, macros, crossings and scan settings those of signoff/desman_lmu.toml; the
# design is the patched copy that make eco1-source writes.

include = "signoff/desman_lmu.limits.toml"
design = "build/eco1/design.json"
patience = 4

[files]
# the patched RTL synthesized with the release's own script, and the ECO's layout
synth = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/eco1/1_2_yosys.v"
odb = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/eco1/6_final.odb"
gds = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/eco1/6_final.gds"

# Time with the cell Liberty of the installed kit, which synthesis and the flow's repairs read. The
# flow platform's copy is an older release (0.1.3 against 0.1.4) and times o4's worst path 0.125 ns
# faster than the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# Release 1.3's routed top is the start. The ECO keeps its ports, pins,
# outline, placement and clock tree. The exceptions: the fill, which is
# removed ahead of the new cells' placement and put back after the routing;
# the new clock subtree, that is the two counter gates, their leaf buffers
# and the 64 counter registers they clock.
[frozen]
start = "build/desman_lmu/results/ihp-sg13g2/desman_lmu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "u_reg_port/u_accepted_gate/*", "u_reg_port/u_stall_gate/*", "u_reg_port/accepted_count*",
  "u_reg_port/stall_count*"]
reason = "fill is taken out for the new cells' placement and put back; the counters' gates, leaf buffers and registers form the new clock subtree"

[[goal]]
figure = "cells_moved"
max = 0

# twice the patch's 611 cells: 579 from the synthesized register port and one OR gate for each of
# the 32 read register inputs (the plan, section Design after ECO 1)
[[goal]]
figure = "cells_added"
max = 1222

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
  ["TopMetal2", 1.00, 60.84],
  ["TopMetal2", 1.00, 136.44],
  ["TopMetal2", 1.00, 212.04],
  ["TopMetal2", 1.00, 287.64],
  ["TopMetal2", 1.00, 363.24],
  ["TopMetal2", 1.00, 438.84],
  ["TopMetal2", 1.00, 514.44],
  ["TopMetal2", 1.00, 590.04],
  ["TopMetal2", 1.00, 665.64],
  ["TopMetal2", 1.00, 741.24],
  ["TopMetal2", 1.00, 816.84],
  ["TopMetal2", 1.00, 892.44],
  ["TopMetal2", 1.00, 968.04],
  ["TopMetal2", 1.00, 1043.64],
  ["TopMetal2", 1.00, 1119.24],
  ["TopMetal2", 1.00, 1194.84],
  ["TopMetal2", 1.00, 1270.44],
  ["TopMetal2", 1.00, 1346.04],
  ["TopMetal2", 1.00, 1421.64],
  ["TopMetal2", 1.00, 1497.24],
  ["TopMetal2", 1.00, 1572.84],
  ["TopMetal2", 1.00, 1648.44],
  ["TopMetal2", 1.00, 1724.04],
  ["TopMetal2", 1.00, 1799.64],
  ["TopMetal2", 3082.52, 60.84],
  ["TopMetal2", 3082.52, 136.44],
  ["TopMetal2", 3082.52, 212.04],
  ["TopMetal2", 3082.52, 287.64],
  ["TopMetal2", 3082.52, 363.24],
  ["TopMetal2", 3082.52, 438.84],
  ["TopMetal2", 3082.52, 514.44],
  ["TopMetal2", 3082.52, 590.04],
  ["TopMetal2", 3082.52, 665.64],
  ["TopMetal2", 3082.52, 741.24],
  ["TopMetal2", 3082.52, 816.84],
  ["TopMetal2", 3082.52, 892.44],
  ["TopMetal2", 3082.52, 968.04],
  ["TopMetal2", 3082.52, 1043.64],
  ["TopMetal2", 3082.52, 1119.24],
  ["TopMetal2", 3082.52, 1194.84],
  ["TopMetal2", 3082.52, 1270.44],
  ["TopMetal2", 3082.52, 1346.04],
  ["TopMetal2", 3082.52, 1421.64],
  ["TopMetal2", 3082.52, 1497.24],
  ["TopMetal2", 3082.52, 1572.84],
  ["TopMetal2", 3082.52, 1648.44],
  ["TopMetal2", 3082.52, 1724.04],
  ["TopMetal2", 3082.52, 1799.64]
]
sources.VSS = [
  ["TopMetal2", 1.00, 23.04],
  ["TopMetal2", 1.00, 98.64],
  ["TopMetal2", 1.00, 174.24],
  ["TopMetal2", 1.00, 249.84],
  ["TopMetal2", 1.00, 325.44],
  ["TopMetal2", 1.00, 401.04],
  ["TopMetal2", 1.00, 476.64],
  ["TopMetal2", 1.00, 552.24],
  ["TopMetal2", 1.00, 627.84],
  ["TopMetal2", 1.00, 703.44],
  ["TopMetal2", 1.00, 779.04],
  ["TopMetal2", 1.00, 854.64],
  ["TopMetal2", 1.00, 930.24],
  ["TopMetal2", 1.00, 1005.84],
  ["TopMetal2", 1.00, 1081.44],
  ["TopMetal2", 1.00, 1157.04],
  ["TopMetal2", 1.00, 1232.64],
  ["TopMetal2", 1.00, 1308.24],
  ["TopMetal2", 1.00, 1383.84],
  ["TopMetal2", 1.00, 1459.44],
  ["TopMetal2", 1.00, 1535.04],
  ["TopMetal2", 1.00, 1610.64],
  ["TopMetal2", 1.00, 1686.24],
  ["TopMetal2", 1.00, 1761.84],
  ["TopMetal2", 3082.52, 23.04],
  ["TopMetal2", 3082.52, 98.64],
  ["TopMetal2", 3082.52, 174.24],
  ["TopMetal2", 3082.52, 249.84],
  ["TopMetal2", 3082.52, 325.44],
  ["TopMetal2", 3082.52, 401.04],
  ["TopMetal2", 3082.52, 476.64],
  ["TopMetal2", 3082.52, 552.24],
  ["TopMetal2", 3082.52, 627.84],
  ["TopMetal2", 3082.52, 703.44],
  ["TopMetal2", 3082.52, 779.04],
  ["TopMetal2", 3082.52, 854.64],
  ["TopMetal2", 3082.52, 930.24],
  ["TopMetal2", 3082.52, 1005.84],
  ["TopMetal2", 3082.52, 1081.44],
  ["TopMetal2", 3082.52, 1157.04],
  ["TopMetal2", 3082.52, 1232.64],
  ["TopMetal2", 3082.52, 1308.24],
  ["TopMetal2", 3082.52, 1383.84],
  ["TopMetal2", 3082.52, 1459.44],
  ["TopMetal2", 3082.52, 1535.04],
  ["TopMetal2", 3082.52, 1610.64],
  ["TopMetal2", 3082.52, 1686.24],
  ["TopMetal2", 3082.52, 1761.84]
]
