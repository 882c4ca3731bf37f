include = "signoff/rld_top.limits.toml"
design = "designs/rld_top.json"

# The routed slice's views; an early run before the slice is routed takes the views of the slice
# after its clock tree (-D slice_views=build/flow/rld_slice/abstract).
[vars]
slice_views = "build/flow/rld_slice/views"

[files]
synth = "build/flow/rld_top/results/ihp-sg13g2/rld_top/base/1_2_yosys.v"
odb = "build/flow/rld_top/results/ihp-sg13g2/rld_top/base/6_final.odb"
gds = "build/flow/rld_top/results/ihp-sg13g2/rld_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rld_top_func.sdc", "constraints/rld_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_top_shift.sdc", "constraints/rld_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rld_slice"
lef = "$slice_views/rld_slice.lef"
gds = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/backend/6_final.gds"
lib = { slow = "$slice_views/rld_slice_slow.lib", typical = "$slice_views/rld_slice_typ.lib", fast = "$slice_views/rld_slice_fast.lib" }

# Ports that the specification gives no budget: clocks, resets, interrupt and test. The entry also
# gives every port its driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops in the floorplan and are stitched by location after global placement; chains 0 to 3 run through the slices"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through reset synchronizers"
