export DESIGN_NAME = rld_slice
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/flow/scripts/rtl_files.py rld_slice $(PROJECT_ROOT)/rtl)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rld_slice.sdc
export FLOW_SDC = $(SDC_FILE)

# CORNERS AND MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SLICE_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Outline and channel derived in the floorplan notes.
export DIE_AREA = 0 0 1389.60 990.36
export CORE_AREA = 4.80 3.78 1384.80 986.58
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/rld_slice/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/rld_slice/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/rld_slice/pin_registers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk_core:0,1,2,3

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SRAM_CLOCK_EARLY = 0.7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# Timing repair cloned a hand-instantiated clock gate (clone_1_u_beam_counters/...u_count_gate), so
# gates are never cloned; the gates are dont-use, so the resizer neither picks nor sizes them.
export SKIP_GATE_CLONING = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_layers.tcl
export ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl
