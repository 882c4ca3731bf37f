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
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset is read on pclk as a level through a two-stage synchronizer without reset, so the APB side sees the core's reset state change only on pclk edges, at its assertion as at its release, and no pclk flop takes it as a clear"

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
reason = "loaded by the core one edge before it raises the acknowledge and never cleared, so they stay as they are through a core reset until the next answer, which needs a new request, and the APB side takes them only with the synchronized acknowledge"
