# FLAT TIMING, SLICE BUDGETS AND CLOCK FIGURES
# Each level is read from a flow stage (3_place, 4_cts, 5_1_grt: netlist written from the database,
# parasitics estimated; 6_final: parasitics extracted with the kit's rules) or from its full sign-off
# run (signoff: its final netlist and parasitics).
STA_STAGE ?= 5_1_grt
STA_TOP_STAGE ?= $(STA_STAGE)
STA_SLICE_STAGE ?= $(STA_STAGE)
STA_THREADS ?= 3

sta_inputs = --top $(STA_TOP_STAGE) --slice $(STA_SLICE_STAGE) --threads $(STA_THREADS)
sta_out = build/sta/$(1)-top_$(STA_TOP_STAGE)-slice_$(STA_SLICE_STAGE)

.PHONY: flat-timing slice-budgets clock-report sta-reports
flat-timing:
	python3 scripts/flat_timing.py $(sta_inputs) --out $(call sta_out,flat)

slice-budgets:
	python3 scripts/slice_budgets.py $(sta_inputs) --out $(call sta_out,budgets)

clock-report:
	python3 scripts/clock_report.py $(sta_inputs) --out $(call sta_out,clocks)

# All three, each to the end even when one fails.
sta-reports:
	status=0; \
	for target in flat-timing slice-budgets clock-report; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
