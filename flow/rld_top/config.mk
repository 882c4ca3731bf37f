export DESIGN_NAME = rld_top
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/flow/scripts/rtl_files.py rld_top $(PROJECT_ROOT)/rtl)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rld_top.sdc
export FLOW_SDC = $(SDC_FILE)

# CORNERS AND MACROS
# The slice is a hardened block, read from the views and the GDS of its routed run.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/rld_slice/views
SLICE_GDS = $(PROJECT_ROOT)/build/flow/rld_slice/results/ihp-sg13g2/rld_slice/backend/6_final.gds
TOP_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist
export CORNERS = slow fast
export SYNTH_BLACKBOXES = rld_slice
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(SLICE_VIEWS)/rld_slice.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(SLICE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(SLICE_VIEWS)/rld_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
	$(SLICE_VIEWS)/rld_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
	$(SLICE_VIEWS)/rld_slice_typ.lib
# Synthesis reads the slice's RTL for its ports, and that RTL names the slice's SRAMs too.
SLICE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(TOP_SRAMS) $(SLICE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# CELLS
# The platform adds its own dont-use cells to this list. The top's nets are long: in run top-11
# sg13g2_buf_1 drove them at 0.3 to 0.9 ns of slew, eight in series on the worst setup path, and was
# the cell of every capacitance miss (port buffers 1.1 mm from their east pins, wire buffers of the
# ECO). The top's buffers start at sg13g2_buf_2.
export DONT_USE_CELLS = sg13g2_buf_1

# WIRE PARASITICS
# Fitted to the routed top's own extraction (run top-12: 8,065 signal nets over 100 um, routed length
# per layer from the DEF against each net's total in the slow SPEF, by non-negative least squares;
# median extracted over fitted 1.04); TopMetal1 rests on 15 mm of wire only. TOP_WIRE_CAPACITANCE is
# the same fit without layers, for placement estimates. Every stage reads them (parasitics.tcl).
export TOP_LAYER_CAPACITANCE = Metal2 0.190 Metal3 0.216 Metal4 0.211 Metal5 0.217 TopMetal1 0.185
export TOP_WIRE_CAPACITANCE = 0.212
# The platform's resistances, and TopMetal1's from the technology LEF (0.021 ohm/sq at 1.64 um).
export TOP_LAYER_RESISTANCE = Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04 \
	TopMetal1 1.28E-05
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/rld_top/parasitics.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Outline, band and strip derived in the floorplan notes.
export DIE_AREA = 0 0 3339.84 2226.42
export CORE_AREA = 10.08 11.34 3329.76 2215.09
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/rld_top/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/rld_top/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
# The detailed placement improver stopped with "bad optional access" after its legalization found
# cells off the site grid beside the turned plans; legalization alone serves.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/rld_top/global_place.tcl
# Every slice output gets a buffer that takes its loads (block_outputs.tcl).
export BLOCK_OUTPUT_MASTER = rld_slice
export BLOCK_OUTPUT_BUFFER = sg13g2_buf_8
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/rld_top/feed_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/rld_top/release_regions.tcl
export SCAN_CHAINS = clk_core:4,6 pclk:5
export SCAN_ORDER_TCL = $(PROJECT_ROOT)/flow/rld_top/feed_place.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SRAM_CLOCK_EARLY = 0.7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export REPAIR_SKIP_TEST_SETUP = 1
export HOLD_SLACK_MARGIN = 0.03
# Timing repair cloned a hand-instantiated clock gate (clone_1_u_beam_counters/...u_count_gate), so
# gates are never cloned; the gates are dont-use, so the resizer neither picks nor sizes them.
export SKIP_GATE_CLONING = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_layers.tcl
# The crossbar meets the east band at the centre of the die. With 0.65/0.5/0.15 and 0.5/0.3/0.15
# global route did not converge there (runs top-03 to top-06); these leave 27% of it used.
export ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.1 Metal4-TopMetal1 0.05
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl
# Repair after global route put wire buffers where detailed placement could not legalize them
# (DPL-0036 on wire15280 and wire15281), so the top's global route is kept as routed.
export SKIP_INCREMENTAL_REPAIR = 1
