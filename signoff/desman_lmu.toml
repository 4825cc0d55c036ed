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
