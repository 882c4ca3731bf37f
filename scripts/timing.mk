# FLAT TIMING, SLICE BUDGETS AND CLOCK FIGURES
# Each level is read from a flow stage (3_place, 4_cts, 5_1_grt: netlist written from the database,
# parasitics estimated; 5_route: extracted with the kit's rules; 6_final: the per-corner SPEF of the
# back end's final report), from another variant's stage (backend/5_1_grt), or from a full sign-off
# run (signoff, or signoff/RUN for build/signoff/RUN: its final netlist and parasitics).
STA_STAGE ?= 5_1_grt
STA_TOP_STAGE ?= $(STA_STAGE)
STA_SLICE_STAGE ?= $(STA_STAGE)
STA_THREADS ?= 3

sta_inputs = --top $(STA_TOP_STAGE) --slice $(STA_SLICE_STAGE) --threads $(STA_THREADS) --flow $(FLOW_BUILD)
sta_out = build/sta/$(1)-top_$(subst /,-,$(STA_TOP_STAGE))-slice_$(subst /,-,$(STA_SLICE_STAGE))

.PHONY: flat-timing slice-budgets clock-report sta-reports
flat-timing:
	python3 scripts/flat_timing.py $(sta_inputs) --out $(call sta_out,flat)

slice-budgets:
	python3 scripts/slice_budgets.py $(sta_inputs) --out $(call sta_out,budgets)

# CLOCK_SPAN_LIMIT (ns) holds the top's tree to a span, read flat at the slow corner.
CLOCK_SPAN_LIMIT ?=
clock-report:
	python3 scripts/clock_report.py $(sta_inputs) $(if $(CLOCK_SPAN_LIMIT),--span-limit $(CLOCK_SPAN_LIMIT)) \
		--out $(call sta_out,clocks)

# All three, each to the end even when one fails.
sta-reports:
	status=0; \
	for target in flat-timing slice-budgets clock-report; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# FLOORPLAN FIGURES
# Utilization, channels between the slices and the die outline of a level, with the rest of the
# floorplan check, on any stage (the flow's own check reads the placed database).
FLOORPLAN_STAGE ?= 6_final
FLOORPLAN_STAGE_rld_slice ?= $(FLOORPLAN_STAGE)
FLOORPLAN_STAGE_rld_top ?= $(FLOORPLAN_STAGE)

.PHONY: floorplan-slice floorplan-top
floorplan-slice floorplan-top: floorplan-%:
	mkdir -p build/sta
	set -o pipefail; openroad -python -no_splash -exit scripts/check_floorplan.py rld_$* \
		$(call stage_database,rld_$*,$(FLOORPLAN_STAGE_rld_$*)) flow/rld_$*/config.mk \
		| tee build/sta/floorplan-rld_$*-$(subst /,-,$(FLOORPLAN_STAGE_rld_$*)).log

# RESET CONE
# The plan SRAMs' inputs and the APB side's access registers, and every register that they read,
# have no asynchronous reset from core_rst_n (sign-off's crossing check leaves resets within one
# clock domain out). Any stage of the top.
RESET_CONE_STAGE ?= 6_final

.PHONY: reset-cone
reset-cone:
	mkdir -p build/sta
	set -o pipefail; openroad -python -no_splash -exit scripts/reset_cone.py \
		$(call stage_database,rld_top,$(RESET_CONE_STAGE)) \
		| tee build/sta/reset-cone-$(subst /,-,$(RESET_CONE_STAGE)).log

# STRICT ANTENNAS
# Each level's GDS, read whole with the metal and gates inside the SRAMs and slices, against the
# stricter copy of the kit's antenna deck that sign-off's help gives (scripts/antenna_strict.py): a
# gate above 220 fails. Sign-off's antenna check reads the levels' LEF views, where an SRAM or a slice
# hides its own wire and gates. Both levels side by side, ANTENNA_THREADS threads each; the top's GDS
# holds the slice's cell too.
ANTENNA_STAGE ?= 6_final
ANTENNA_STAGE_rld_slice ?= $(ANTENNA_STAGE)
ANTENNA_STAGE_rld_top ?= $(ANTENNA_STAGE)
ANTENNA_THREADS ?= 4
stage_gds = $(patsubst %.odb,%.gds,$(call stage_database,$(1),$(2)))

.PHONY: antenna-strict antenna-strict-slice antenna-strict-top
antenna-strict-slice antenna-strict-top: antenna-strict-%:
	python3 scripts/antenna_strict.py $(call stage_gds,rld_$*,$(ANTENNA_STAGE_rld_$*)) rld_$* \
		build/antenna/rld_$*-$(subst /,-,$(ANTENNA_STAGE_rld_$*)) --threads $(ANTENNA_THREADS)

antenna-strict:
	$(MAKE) --no-print-directory -j2 -k --output-sync=target antenna-strict-slice antenna-strict-top

# OWN CHECKS
# What sign-off does not check, on the routed databases of both levels. Every part runs to its end
# when another fails, and the target fails when any part does.
# Both levels are read after their ECO rounds.
OWN_TOP_STAGE ?= eco5/6_final
OWN_SLICE_STAGE ?= eco/6_final
OWN_PARTS = flat-timing slice-budgets clock-report floorplan-slice floorplan-top scan-slice scan-top xcheck-netlist reset-cone \
	antenna-strict

.PHONY: own-checks
own-checks:
	@failed=""; \
	for part in $(OWN_PARTS); do \
		echo "== $$part"; \
		$(MAKE) --no-print-directory $$part STA_TOP_STAGE=$(OWN_TOP_STAGE) STA_SLICE_STAGE=$(OWN_SLICE_STAGE) \
			SCAN_STAGE_rld_top=$(OWN_TOP_STAGE) SCAN_STAGE_rld_slice=$(OWN_SLICE_STAGE) \
			FLOORPLAN_STAGE_rld_top=$(OWN_TOP_STAGE) FLOORPLAN_STAGE_rld_slice=$(OWN_SLICE_STAGE) \
			RESET_CONE_STAGE=$(OWN_TOP_STAGE) ANTENNA_STAGE_rld_top=$(OWN_TOP_STAGE) \
			ANTENNA_STAGE_rld_slice=$(OWN_SLICE_STAGE) || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
