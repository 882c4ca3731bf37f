include = "signoff/rld_top.limits.toml"
design = "designs/rld_top.json"
# The top's decks read the four slices and the die flat, about five times the slice's area.
patience = 4

# Run from the patched copy's root (build/eco/src). The top of release 1.0 is linked into the copy's
# build/base, and its layout stays as it is. Only its GDS is merged again, with the ECO'd slice.
[vars]
slice_eco = "build/eco/rld_slice"

[files]
synth = "build/base/rld_top/1_2_yosys.v"
# The top's database as the ECO variant holds it, a copy of release 1.0's (frozen compares the two).
odb = "build/eco/rld_top/6_final.odb"
gds = "build/eco/rld_top/6_final.gds"

[frozen]
# Release 1.0's top as its final report wrote it in DEF: the database itself is the same file as the
# ECO's, which sign-off does not take as a start.
start = "build/base/rld_top/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO changes the inside of the slice alone, whose pins, outline and budgets stay as in release 1.0"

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

# The ECO'd slice, judged by its own ECO sign-off run.
[[macro]]
name = "rld_slice"
lef = "$slice_eco/views/rld_slice.lef"
gds = "$slice_eco/6_final.gds"
lib = { slow = "$slice_eco/views/rld_slice_slow.lib", typical = "$slice_eco/views/rld_slice_typ.lib", fast = "$slice_eco/views/rld_slice_fast.lib" }
report = "build/signoff/rld_slice_eco/report.json"

# Ports that the specification gives no budget: clocks, resets, interrupt and test. The entry also
# gives every port its driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface specification ignores the two low address bits (Registers)"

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

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset also resets the pclk-side core-state synchronizer, so APB accesses see the core as not ready from its assertion until two pclk edges after its release"

[[crossing]]
scheme = "synchroniser"
from = ["apb_request", "core_ack"]
reason = "APB request and core acknowledge of the four-phase register handshake, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["active_plan", "plan_valid", "slots_running", "swap_armed", "core_irq"]
reason = "core status levels and the interrupt level, read on pclk bit by bit; a status read may mix old and new bits of different flags, each of which is valid alone"

[[crossing]]
scheme = "qualified"
from = ["hold_address", "hold_write_data", "hold_write"]
reason = "held by the APB side from before the request rises until the acknowledge falls, and taken in once by the core through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_read_data", "core_error"]
reason = "held by the core from before the acknowledge rises until the request falls, and taken in by the APB side when the synchronized acknowledge is seen"
