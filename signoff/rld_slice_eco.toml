include = "signoff/rld_slice.limits.toml"
design = "designs/rld_slice.json"

# Run from the patched copy's root (build/eco/src), where the patched RTL and cases stand. The
# routed slice of release 1.0 is linked into the copy's build/base.
[files]
synth = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/base/1_2_yosys.v"
odb = "build/eco/rld_slice/6_final.odb"
gds = "build/eco/rld_slice/6_final.gds"

[frozen]
start = "build/base/rld_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "eco_*",
    "FILLER_*",
    # BEGIN CELLS FROM THE CHANGE LIST (flow/scripts/eco_frozen.py)
    # END CELLS FROM THE CHANGE LIST
]
reason = "the ECO adds its cells under names that begin with eco_ and five flops under their register names, which hang on existing clock leaves; it removes the old cones' cells and the fill cells where new cells now stand, and the repair replaces a few cells; every other cell, pin and clock tree cell stays where release 1.0 placed it"

# ECO SIZE
# The bounds follow the patch's fan-in cones and are derived in the ECO notes. Until then these are
# placeholders.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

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
