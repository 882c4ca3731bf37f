# RELEASE 1.2 SETTINGS
# The top's back end again, from release 1.0's floorplan with the ECO'd slice of release 1.1 in its
# four places: a grid with Metal5 straps, placement, a new clock tree, global and detailed route. The
# top's RTL, netlist, outline, pins and macro placement are release 1.0's. Each stage has its own
# stamp under build/flow/rld_top, chained to release 1.0's floorplan stamp.
TOP12_VARIANT := top12
TOP12_RESULTS = $(call eco_round_results,$(TOP12_VARIANT))
TOP12_CONFIG := flow/rld_top/release12.mk
TOP12_BACKEND_CONFIG := flow/rld_top/release12_backend.mk
TOP12_SLICE_GDS = $(SLICE_ECO_RESULTS)/6_final.gds
TOP12_SLICE_VIEWS = $(foreach view,rld_slice.lef $(foreach corner,slow typ fast,rld_slice_$(corner).lib),$(SLICE_ECO_VIEWS)/$(view))

# $(1) configuration, $(2) flow variant
top12_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(1) \
	WORK_HOME=$(CURDIR)/$(call flow_work,rld_top) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BACKEND_CORES_rld_top) \
	FLOW_VARIANT=$(2) SLICE_VIEWS=$(abspath $(SLICE_ECO_VIEWS)) SLICE_GDS=$(abspath $(TOP12_SLICE_GDS))
# $(1) stage, $(2) stamp before, $(3) file the stage leaves
top12_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,rld_top)/$(TOP12_VARIANT)_$(1).stamp \
	--previous $(call flow_work,rld_top)/$(2).stamp --output $(TOP12_RESULTS)/$(3) \
	--settings NUM_CORES=$(BACKEND_CORES_rld_top)

# GRID AND PLACEMENT
# Release 1.0's floorplan up to its tap cells, then the grid of release 1.2 and the flow's placement.
.PHONY: top12-floorplan top12-place top12-cts top12-groute top12-groute-timing top12-route top12-fill top12-final top12-gds
top12-floorplan: top-floorplan slice-eco-views
	$(call top12_stage,floorplan,floorplan,2_floorplan.odb) \
		--inputs $(TOP12_CONFIG) flow/rld_top/pdn12.tcl $(TOP12_SLICE_VIEWS) -- \
		sh -c 'mkdir -p $(TOP12_RESULTS) && \
			cp $(call flow_results,rld_top)/2_3_floorplan_tapcell.odb $(call flow_results,rld_top)/2_1_floorplan.sdc $(TOP12_RESULTS)/ && \
			$(call top12_orfs,$(TOP12_CONFIG),$(TOP12_VARIANT)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

top12-place: top12-floorplan top-place
	$(call top12_stage,place,$(TOP12_VARIANT)_floorplan,3_place.odb) \
		--inputs $(call place_inputs,rld_top) flow/rld_top/scan_keep.tcl $(call flow_results,rld_top)/3_place.odb -- \
		$(call top12_orfs,$(TOP12_CONFIG),$(TOP12_VARIANT)) do-place

# CLOCK TREE
top12-cts: top12-place
	$(call top12_stage,cts,$(TOP12_VARIANT)_place,4_cts.odb) \
		--inputs $(call cts_inputs,rld_top) flow/rld_top/clock_tree.tcl -- \
		$(call top12_orfs,$(TOP12_CONFIG),$(TOP12_VARIANT)) do-cts

# ROUTE
top12-groute: top12-cts
	$(call top12_stage,groute,$(TOP12_VARIANT)_cts,5_1_grt.odb) \
		--inputs $(TOP12_BACKEND_CONFIG) $(call backend_config,rld_top) $(BACKEND_SCRIPTS) $(BACKEND_SCRIPTS_rld_top) -- \
		$(call top12_orfs,$(TOP12_BACKEND_CONFIG),$(TOP12_VARIANT)) do-5_1_grt

top12-groute-timing: top12-groute
	$(call top12_orfs,$(TOP12_BACKEND_CONFIG),$(TOP12_VARIANT)) run \
		RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/backend_timing.tcl RUN_LOG_NAME_STEM=timing_groute

top12-route: top12-groute
	$(call top12_stage,route,$(TOP12_VARIANT)_groute,5_2_route.odb) -- \
		$(call top12_orfs,$(TOP12_BACKEND_CONFIG),$(TOP12_VARIANT)) do-5_2_route

top12-fill: top12-route
	$(call top12_stage,fill,$(TOP12_VARIANT)_route,5_route.odb) -- \
		$(call top12_orfs,$(TOP12_BACKEND_CONFIG),$(TOP12_VARIANT)) do-5_3_fillcell do-5_route do-5_route.sdc

top12-final: top12-fill
	$(call top12_stage,final,$(TOP12_VARIANT)_fill,6_final.odb) \
		--inputs $(FLOW_SCRIPTS)/backend_final_report.tcl constraints/rld_top_func.sdc -- \
		$(call top12_orfs,$(TOP12_BACKEND_CONFIG),$(TOP12_VARIANT)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

top12-gds: top12-final slice-eco-gds
	$(call top12_stage,gds,$(TOP12_VARIANT)_final,6_final.gds) --inputs $(TOP12_SLICE_GDS) -- \
		$(call top12_orfs,$(TOP12_BACKEND_CONFIG),$(TOP12_VARIANT)) do-gds

# TIMING ECO
# Release 1.0's two rounds (flow/scripts/eco.tcl) on the routed 1.2 top, each from the round before's
# extracted database, in variants top12_eco and top12_eco2. The second round's database and GDS are
# release 1.2's top.
# $(1) round's variant, $(2) target before, $(3) its stamp, $(4) its results
define top12_eco_round
.PHONY: $(1) $(1)-final $(1)-gds
$(1): $(2)
	python3 $$(FLOW_SCRIPTS)/stage.py --stamp $$(call flow_work,rld_top)/$(1).stamp \
		--previous $$(call flow_work,rld_top)/$(3).stamp --output $$(call eco_round_results,$(1))/5_route.odb \
		--settings NUM_CORES=$$(BACKEND_CORES_rld_top) --inputs $$(TOP12_BACKEND_CONFIG) $$(FLOW_SCRIPTS)/eco.tcl -- \
		sh -c 'mkdir -p $$(call eco_round_results,$(1)) && \
			cp $(4)/6_final.odb $(4)/6_final_slow.spef $(4)/6_final_fast.spef $$(call eco_round_results,$(1))/ && \
			cp $(4)/6_final.sdc $$(call eco_round_results,$(1))/6_final.sdc && \
			cp $(4)/6_final.sdc $$(call eco_round_results,$(1))/5_route.sdc && \
			$$(call top12_orfs,$$(TOP12_BACKEND_CONFIG),$(1)) run RUN_SCRIPT=$$(CURDIR)/$$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco'

$(1)-final: $(1)
	python3 $$(FLOW_SCRIPTS)/stage.py --stamp $$(call flow_work,rld_top)/$(1)_final.stamp \
		--previous $$(call flow_work,rld_top)/$(1).stamp --output $$(call eco_round_results,$(1))/6_final.odb \
		--settings NUM_CORES=$$(BACKEND_CORES_rld_top) \
		--inputs $$(FLOW_SCRIPTS)/backend_final_report.tcl constraints/rld_top_func.sdc -- \
		$$(call top12_orfs,$$(TOP12_BACKEND_CONFIG),$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(1)-gds: $(1)-final slice-eco-gds
	python3 $$(FLOW_SCRIPTS)/stage.py --stamp $$(call flow_work,rld_top)/$(1)_gds.stamp \
		--previous $$(call flow_work,rld_top)/$(1)_final.stamp --output $$(call eco_round_results,$(1))/6_final.gds \
		--settings NUM_CORES=$$(BACKEND_CORES_rld_top) --inputs $$(TOP12_BACKEND_CONFIG) $$(TOP12_SLICE_GDS) -- \
		$$(call top12_orfs,$$(TOP12_BACKEND_CONFIG),$(1)) do-gds
endef

$(eval $(call top12_eco_round,top12_eco,top12-final,$(TOP12_VARIANT)_final,$(TOP12_RESULTS)))
$(eval $(call top12_eco_round,top12_eco2,top12_eco-final,top12_eco_final,$(call eco_round_results,top12_eco)))

# The release's top: the second round.
TOP12_LAST := top12_eco2
TOP12_LAST_RESULTS = $(call eco_round_results,$(TOP12_LAST))

# TREE REPORT
# Branches of the top's clock tree at the slow corner, by clock gate (flow/scripts/tree_report.tcl):
# TREE_STAGE=4_cts on the placed tree, or 6_final with its extracted parasitics. TREE_VARIANT names
# the variant, top12 or eco2 for release 1.1's top.
TREE_VARIANT ?= $(TOP12_VARIANT)
TREE_STAGE ?= 4_cts
.PHONY: clock-tree
clock-tree:
	$(call top12_orfs,$(TOP12_CONFIG),$(TREE_VARIANT)) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/tree_report.tcl \
		RUN_LOG_NAME_STEM=tree_$(TREE_STAGE) CORNERS=slow TREE_DB=$(TREE_STAGE).odb TREE_SDC=$(TREE_STAGE).sdc \
		TREE_SPEF=$(if $(filter 6_final,$(TREE_STAGE)),$(abspath $(call eco_round_results,$(TREE_VARIANT)))/6_final_slow.spef)

# HOLD REPORT
# Hold slack of the top's register and SRAM inputs at the fast corner by kind of pin, the skew of the
# scan hops below 0.15 ns and the hold buffers by the pin they drive (flow/scripts/hold_summary.tcl).
# HOLD_STAGE and HOLD_VARIANT as for the tree report.
HOLD_VARIANT ?= $(TOP12_VARIANT)
HOLD_STAGE ?= 4_cts
.PHONY: hold-report
hold-report:
	$(call top12_orfs,$(TOP12_CONFIG),$(HOLD_VARIANT)) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/hold_report.tcl \
		RUN_LOG_NAME_STEM=hold_$(HOLD_STAGE) CORNERS=fast HOLD_DB=$(HOLD_STAGE).odb HOLD_SDC=$(HOLD_STAGE).sdc \
		HOLD_SPEF=$(if $(filter 6_final,$(HOLD_STAGE)),$(abspath $(call eco_round_results,$(HOLD_VARIANT)))/6_final_fast.spef)

# GRID AND ROUTING USE
# Routing use by layer in the top's own region from a global route (scripts/layer_use.py), and the
# flow's static drop estimate on a placement (flow/scripts/ir_report.tcl), for the Metal5 pitch.
LAYER_USE_DB ?= $(TOP12_RESULTS)/5_1_grt.odb
IR_VARIANT ?= $(TOP12_VARIANT)
IR_WITHOUT_STRAPS ?= 0
.PHONY: layer-use ir-report
layer-use:
	openroad -python -no_splash -exit scripts/layer_use.py $(LAYER_USE_DB)

ir-report:
	$(call top12_orfs,$(TOP12_CONFIG),$(IR_VARIANT)) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/ir_report.tcl \
		RUN_LOG_NAME_STEM=ir_place CORNERS=slow IR_DB=3_place.odb IR_SDC=3_place.sdc IR_WITHOUT_STRAPS=$(IR_WITHOUT_STRAPS)

# PICTURE
TOP12_PICTURE := build/release12/rld_top.png
TOP12_PICTURE_LEFS = $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SLICE_ECO_VIEWS)/rld_slice.lef
.PHONY: top12-picture
top12-picture: $(TOP12_LAST)-final
	mkdir -p $(dir $(TOP12_PICTURE))
	klayout -zz -r $(FLOW_SCRIPTS)/picture.py -rd def=$(TOP12_LAST_RESULTS)/6_final.def \
		-rd lefs="$(TOP12_PICTURE_LEFS)" -rd png=$(TOP12_PICTURE)

# SIGN-OFF
# From the patched copy's root, as the ECO's runs: the slice of record by its 1.1 configuration, and
# the 1.2 top, whose frozen table starts from release 1.1's top database (build/eco/rld_top).
.PHONY: release12-link release12-signoff-top release12-own-checks release12-signoff-own release12-handoff release12
release12-link: $(TOP12_LAST)-gds eco-top-final eco-base slice-eco-views
	mkdir -p $(ECO_SOURCE)/build/eco
	ln -sfn $(abspath $(TOP_ECO_RESULTS)) $(ECO_SOURCE)/build/eco/rld_top
	ln -sfn $(abspath $(TOP12_LAST_RESULTS)) $(ECO_SOURCE)/build/eco/rld_top12

release12-signoff-top: release12-link eco-signoff-slice
	mkdir -p $(ECO_SIGNOFF_OUT); rm -f $(ECO_SIGNOFF_OUT)/rld_top_12.status
	cd $(ECO_SOURCE) && { signoff run signoff/rld_top_12.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/rld_top_12; echo $$? > build/signoff/rld_top_12.status; }

# OWN CHECKS
# The release 1.2 top with the slice of record in its four places, the clock check with the tree's
# span, and the top's cells: at most TOP12_HOLD_BUFFERS hold buffers, and every slice and SRAM where
# release 1.1 holds it.
TOP12_SPAN := 0.40
TOP12_HOLD_BUFFERS := 220
release12-own-checks: $(TOP12_LAST)-final slice-eco-final eco-top-final
	@status=0; \
	$(MAKE) --no-print-directory own-checks OWN_SLICE_STAGE=$(SLICE_ECO_VARIANT)/6_final \
		OWN_TOP_STAGE=$(TOP12_LAST)/6_final CLOCK_SPAN_LIMIT=$(TOP12_SPAN) || status=1; \
	echo "== top-cells"; \
	openroad -python -no_splash -exit scripts/top_cells.py $(TOP12_LAST_RESULTS)/6_final.odb \
		--at-most "hold buffers=$(TOP12_HOLD_BUFFERS)" --macros-as $(TOP_ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

release12-signoff-own: release12-signoff-top
	rm -f $(ECO_SIGNOFF_OUT)/release12-own.status
	$(MAKE) --no-print-directory release12-own-checks; echo $$? > $(ECO_SIGNOFF_OUT)/release12-own.status

# HAND-OFF
RELEASE12_HANDOFF_DIR := build/handoff-$(VERSION)
release12-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_VERSION=$(VERSION) HANDOFF_DIR=$(RELEASE12_HANDOFF_DIR) \
		HANDOFF_SLICE_FINAL=$(SLICE_ECO_RESULTS)/6_final HANDOFF_SLICE_STAGE=$(SLICE_ECO_VARIANT)_ \
		HANDOFF_TOP_FINAL=$(TOP12_LAST_RESULTS)/6_final \
		SLICE_VIEW_FILES="$(TOP12_SLICE_VIEWS)" SLICE_VIEWS=$(abspath $(SLICE_ECO_VIEWS))

# WHOLE RELEASE
# From a clean checkout with an empty build folder: release 1.0's databases, release 1.1's slice and
# top database, the 1.2 top, both sign-off runs, the own checks, the picture and the 1.2 hand-off.
release12: eco-signoff-slice release12-signoff-top release12-signoff-own top12-picture
	@status=0; \
	for part in rld_slice_eco rld_top_12 release12-own; do \
		code=$$(cat $(ECO_SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
		echo "release $(VERSION) part $$part: exit $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory release12-handoff || { echo "release $(VERSION) part handoff: failed"; status=1; }; \
	exit $$status
