# Lane-quad partition sign-off

include = "signoff/lmu_quad.limits.toml"
design = "designs/lmu_quad.json"
patience = 3

[files]
synth = "build/lmu_quad/results/ihp-sg13g2/lmu_quad/base/1_2_yosys.v"
odb = "build/lmu_quad/results/ihp-sg13g2/lmu_quad/base/6_final.odb"
gds = "build/lmu_quad/results/ihp-sg13g2/lmu_quad/base/6_final.gds"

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
sdc = ["flow/constraints/lmu_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lmu_quad.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# partition budgets
# The root clock gate's enable is launched near the partition's clock pin, so its path is short by
# the partition's insertion delay. It keeps the half-period budget of every other port.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# registered on both sides: the top keeps 70% of the period
[[timing.port]]
name = ["req_*", "ret_*", "cfg_*", "ctl_hold", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"
