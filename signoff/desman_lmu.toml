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
