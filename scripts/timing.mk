# FLAT TIMING, SLICE BUDGETS AND CLOCK FIGURES
# Each level is read from a flow stage (3_place, 4_cts, 5_1_grt: netlist written from the database,
# parasitics estimated) or from its full sign-off run (signoff: final netlist, extracted parasitics).
STA_STAGE ?= 5_1_grt
STA_TOP_STAGE ?= $(STA_STAGE)
STA_SLICE_STAGE ?= $(STA_STAGE)
STA_THREADS ?= 3

sta_inputs = --top $(STA_TOP_STAGE) --slice $(STA_SLICE_STAGE) --threads $(STA_THREADS)
sta_out = build/sta/$(1)-top_$(STA_TOP_STAGE)-slice_$(STA_SLICE_STAGE)

.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py $(sta_inputs) --out $(call sta_out,flat)
