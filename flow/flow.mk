# FLOW SETTINGS
FLOW_CORES := 8
FLOW_PLATFORM := ihp-sg13g2
FLOW_BUILD := build/flow
FLOW_SCRIPTS := flow/scripts

flow_work = $(FLOW_BUILD)/$(1)
flow_results = $(FLOW_BUILD)/$(1)/results/$(FLOW_PLATFORM)/$(1)/base
flow_reports = $(FLOW_BUILD)/$(1)/reports/$(FLOW_PLATFORM)/$(1)/base
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(call flow_work,$(1)) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_CORES)
# A stage runs again only when the content of its inputs changes: build/flow/LEVEL/STAGE.stamp holds
# their hash, chained to the stage before.
run_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,$(1))/$(2).stamp \
	--output $(call flow_results,$(1))/$(3) --settings NUM_CORES=$(FLOW_CORES)

# STAGE INPUTS
SLICE_RTL = $(shell python3 $(FLOW_SCRIPTS)/rtl_files.py rld_slice rtl)
TOP_RTL = $(shell python3 $(FLOW_SCRIPTS)/rtl_files.py rld_top rtl)
SLICE_ABSTRACT = $(call flow_work,rld_slice)/abstract
SLICE_VIEW_FILES = $(foreach view,rld_slice.lef $(foreach corner,slow typ fast,rld_slice_$(corner).lib),$(call flow_work,rld_slice)/views/$(view))

synth_inputs = $(2) constraints/$(1).sdc flow/$(1)/config.mk $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/rtl_files.py
floorplan_inputs = flow/$(1)/config.mk flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(FLOW_SCRIPTS)/make_tracks.tcl \
	$(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/scan_replace.tcl $(wildcard flow/$(1)/parasitics.tcl) $(2)
place_inputs = $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/connect_supplies.tcl $(wildcard flow/$(1)/feed_place.tcl flow/$(1)/hold_nets.tcl flow/$(1)/release_regions.tcl \
	flow/$(1)/global_place.tcl flow/$(1)/block_outputs.tcl flow/$(1)/pin_registers.tcl)
cts_inputs = $(FLOW_SCRIPTS)/post_cts.tcl constraints/$(1).sdc
grt_inputs = $(FLOW_SCRIPTS)/route_layers.tcl

# STAGES
# $(1) level, $(2) target prefix, $(3) RTL, $(4) extra floorplan inputs
define flow_level
.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-grt
$(2)-synth:
	$$(call run_stage,$(1),synth,1_synth.odb) --inputs $$(call synth_inputs,$(1),$(3)) -- \
		$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth

$(2)-floorplan: $(2)-synth
	$$(call run_stage,$(1),floorplan,2_floorplan.odb) --previous $(call flow_work,$(1))/synth.stamp \
		--inputs $$(call floorplan_inputs,$(1),$(4)) -- $$(call orfs,$(1)) do-floorplan

$(2)-place: $(2)-floorplan
	$$(call run_stage,$(1),place,3_place.odb) --previous $(call flow_work,$(1))/floorplan.stamp \
		--inputs $$(call place_inputs,$(1)) -- $$(call orfs,$(1)) do-place

$(2)-cts: $(2)-place
	$$(call run_stage,$(1),cts,4_cts.odb) --previous $(call flow_work,$(1))/place.stamp \
		--inputs $$(call cts_inputs,$(1)) -- $$(call orfs,$(1)) do-cts

$(2)-grt: $(2)-cts
	$$(call run_stage,$(1),grt,5_1_grt.odb) --previous $(call flow_work,$(1))/cts.stamp \
		--inputs $$(grt_inputs) -- $$(call orfs,$(1)) do-5_1_grt
endef

$(eval $(call flow_level,rld_slice,slice,$$(SLICE_RTL),))
$(eval $(call flow_level,rld_top,top,$$(TOP_RTL),$$(SLICE_VIEW_FILES)))

# The top is synthesised with the slice as a black box, though the flow reads the slice's Liberty
# from synthesis on, and placed on the views of the routed slice (flow/backend.mk). TOP_SLICE_VIEWS
# names the target that makes them. CI synthesises the top on the views after the slice's clock tree
# for its early sign-off run (SLICE_VIEWS is then passed down to the flow's configuration).
TOP_SLICE_VIEWS ?= slice-views
top-synth: $(TOP_SLICE_VIEWS)

# SLICE ABSTRACT
# From the slice with its clock tree, so the views carry its insertion delay and the top sees the
# tree's first buffer at the clock pin. One session a corner: with several corners loaded, every
# view would get the slow clock-to-output.
.PHONY: slice-abstract
slice-abstract: slice-cts
	python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,rld_slice)/abstract.stamp \
		--previous $(call flow_work,rld_slice)/cts.stamp \
		--inputs $(FLOW_SCRIPTS)/abstract.sh $(FLOW_SCRIPTS)/abstract.tcl constraints/rld_slice.sdc \
		--output $(SLICE_ABSTRACT)/rld_slice_slow.lib --settings NUM_CORES=$(FLOW_CORES) -- \
		$(FLOW_SCRIPTS)/abstract.sh "$(call orfs,rld_slice)" $(SLICE_ABSTRACT) 4_cts

# TIMING REPORTS
# Placed timing in the functional mode: the flow's own SDC with the mode's case analysis on top.
.PHONY: slice-timing top-timing
slice-timing: slice-place
	$(call orfs,rld_slice) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
		REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_MODE_SDC=$(CURDIR)/constraints/rld_slice_func.sdc

top-timing: top-place
	$(call orfs,rld_top) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
		REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_MODE_SDC=$(CURDIR)/constraints/rld_top_func.sdc

# STAGE CHECKS
# Each mode of a level in its own session; a level fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or cell, or a supply pin off the grid.
stage_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/check_stage.tcl \
	RUN_LOG_NAME_STEM=check_$(3) CHECK_DB=$(2) \
	CHECK_SDC="$(CURDIR)/constraints/$(1)_$(3).sdc $(CURDIR)/constraints/$(1).sdc"
SLICE_PLACED = $(call flow_results,rld_slice)/3_place.odb
TOP_PLACED = $(call flow_results,rld_top)/3_place.odb
TOP_NETLIST = $(call flow_results,rld_top)/1_2_yosys.v

.PHONY: slice-check top-check
slice-check: slice-place
	$(call stage_check,rld_slice,3_place.odb,func)
	$(call stage_check,rld_slice,3_place.odb,shift)
	openroad -python -no_splash -exit scripts/check_floorplan.py rld_slice $(SLICE_PLACED) flow/rld_slice/config.mk

top-check: top-place
	$(call stage_check,rld_top,3_place.odb,func)
	$(call stage_check,rld_top,3_place.odb,shift)
	openroad -python -no_splash -exit scripts/check_floorplan.py rld_top $(TOP_PLACED) flow/rld_top/config.mk

# CONTINUOUS INTEGRATION
# The slice through placement with its checks, the floorplan check's own test, and the early sign-off
# run of each level: the slice on its placed database, the top on its netlist.
.PHONY: ci-flow
ci-flow: slice-check
	python3 -m pytest -q tests/test_check_floorplan.py
	signoff run signoff/rld_slice.toml -j $(FLOW_CORES) --early $(SLICE_PLACED) --out build/signoff/early-rld_slice
	$(MAKE) --no-print-directory top-synth TOP_SLICE_VIEWS=slice-abstract SLICE_VIEWS=$(CURDIR)/$(SLICE_ABSTRACT)
	signoff run signoff/rld_top.toml -j $(FLOW_CORES) --early $(TOP_NETLIST) --out build/signoff/early-rld_top \
		-D slice_views=$(SLICE_ABSTRACT)
