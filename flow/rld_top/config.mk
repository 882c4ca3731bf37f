export DESIGN_NAME = rld_top
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/flow/scripts/rtl_files.py rld_top $(PROJECT_ROOT)/rtl)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rld_top.sdc
export FLOW_SDC = $(SDC_FILE)

# CORNERS AND MACROS
# The slice is a hardened block, read from the views of its own run.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/rld_slice/abstract
TOP_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist
export CORNERS = slow fast
export SYNTH_BLACKBOXES = rld_slice
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(SLICE_VIEWS)/rld_slice.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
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

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1
