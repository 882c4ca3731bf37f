include = "signoff/rld_slice.limits.toml"
design = "designs/rld_slice.json"

[files]
synth = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/base/1_2_yosys.v"
odb = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.odb"
gds = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rld_slice_func.sdc", "constraints/rld_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_slice_shift.sdc", "constraints/rld_slice.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The slice is tested where it stands, in the top's bench, which holds the plan SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Slice port budgets, derived from the top floorplan in the floorplan notes (Slice port budgets).
# Test ports share them: shift runs at 40 ns, far inside.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops in the floorplan and are stitched by location after global placement"
