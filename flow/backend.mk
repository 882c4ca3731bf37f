# BACK-END SETTINGS
# Each level from its clock tree to GDS, and the slice's views for the top. Each level's stages run on
# a fixed thread count (results repeat only at the same count): four for the slice, so that other runs
# share the machine, and eight for the top, whose detailed route is the longest stage.
BACKEND_CORES_rld_slice := 4
BACKEND_CORES_rld_top := 8
# The back end runs as a flow variant of its own, from a copy of the clock tree database. flow.mk's
# LEVEL-grt writes base/5_1_grt.odb with the floorplan's settings, and would otherwise replace the
# global route under a detailed route in progress.
BACKEND_VARIANT = backend
backend_config = flow/$(1)/backend.mk
backend_results = $(call flow_work,$(1))/results/$(FLOW_PLATFORM)/$(1)/$(BACKEND_VARIANT)
backend_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(call backend_config,$(1)) \
	WORK_HOME=$(CURDIR)/$(call flow_work,$(1)) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BACKEND_CORES_$(1)) \
	FLOW_VARIANT=$(BACKEND_VARIANT)
# $(1) level, $(2) stamp, $(3) stamp of the stage before, $(4) database or file the stage leaves
backend_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,$(1))/$(2).stamp \
	--previous $(call flow_work,$(1))/$(3).stamp --output $(4) --settings NUM_CORES=$(BACKEND_CORES_$(1))
BACKEND_SCRIPTS = $(FLOW_SCRIPTS)/backend_global_route.tcl $(FLOW_SCRIPTS)/backend_global_repair.tcl
BACKEND_SCRIPTS_rld_top = flow/rld_top/global_route.tcl

# STAGES
# $(1) level, $(2) target prefix, $(3) extra inputs of the final stage, $(4) of the GDS stage
define backend_level
.PHONY: $(2)-groute $(2)-groute-timing $(2)-route $(2)-fill $(2)-final $(2)-gds $(2)-backend
$(2)-groute: $(2)-cts
	$$(call backend_stage,$(1),groute,cts,$$(call backend_results,$(1))/5_1_grt.odb) \
		--inputs $$(call backend_config,$(1)) $$(BACKEND_SCRIPTS) $$(BACKEND_SCRIPTS_$(1)) -- \
		sh -c 'mkdir -p $$(call backend_results,$(1)) && \
			cp $$(call flow_results,$(1))/4_cts.odb $$(call flow_results,$(1))/4_cts.sdc $$(call backend_results,$(1))/ && \
			$$(call backend_orfs,$(1)) do-5_1_grt'

# Functional-mode timing of the global route, to judge it before the detailed route.
$(2)-groute-timing: $(2)-groute
	$$(call backend_orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/$$(FLOW_SCRIPTS)/backend_timing.tcl RUN_LOG_NAME_STEM=timing_groute

$(2)-route: $(2)-groute
	$$(call backend_stage,$(1),route,groute,$$(call backend_results,$(1))/5_2_route.odb) \
		--inputs $$(call backend_config,$(1)) -- $$(call backend_orfs,$(1)) do-5_2_route

$(2)-fill: $(2)-route
	$$(call backend_stage,$(1),fill,route,$$(call backend_results,$(1))/5_route.odb) \
		--inputs $$(call backend_config,$(1)) -- $$(call backend_orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(2)-final: $(2)-fill
	$$(call backend_stage,$(1),final,fill,$$(call backend_results,$(1))/6_final.odb) \
		--inputs $$(call backend_config,$(1)) $$(FLOW_SCRIPTS)/backend_final_report.tcl constraints/$(1)_func.sdc $(3) -- \
		$$(call backend_orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(2)-gds: $(2)-final
	$$(call backend_stage,$(1),gds,final,$$(call backend_results,$(1))/6_final.gds) \
		--inputs $$(call backend_config,$(1)) $(4) -- $$(call backend_orfs,$(1)) do-gds

$(2)-backend: $(2)-gds
endef

$(eval $(call backend_level,rld_slice,slice,))
$(eval $(call backend_level,rld_top,top,,$$(TOP_SLICE_GDS)))

# SLICE GDS IN THE TOP
# The slice GDS that the top's GDS merges (SLICE_GDS in flow/rld_top/config.mk) is an input of every
# top GDS stage, so the stage's record shows by content which slice the top holds.
TOP_SLICE_GDS = $(call backend_results,rld_slice)/6_final.gds
top-gds: slice-gds

# TOP TIMING ECO
# The routed top's last setup, hold, slew and capacitance misses are repaired on its extracted
# database, and only the nets of changed cells are routed again (flow/scripts/eco.tcl). Fill, the
# final report and the GDS then run as the flow's own steps in the round's variant. The rerouted nets
# move timing again once extracted (run top-11: +0.121 ns of setup estimated, -0.162 ns extracted). A
# second round (eco2) repairs the first round's extracted result. In run top-11 its detailed route
# stood at 22 to 36 markers and was stopped; on run top-12's database (by hand) it changed 12 cells,
# routed clean and took setup from -0.171 to +0.056 ns and hold from -0.032 to +0.042 ns.
TOP_BACKEND = $(call backend_results,rld_top)
eco_round_results = $(call flow_work,rld_top)/results/$(FLOW_PLATFORM)/rld_top/$(1)
eco_round_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(call backend_config,rld_top) \
	WORK_HOME=$(CURDIR)/$(call flow_work,rld_top) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BACKEND_CORES_rld_top) FLOW_VARIANT=$(1)

# $(1) target and variant (eco, eco2), $(2) target before, $(3) its stamp, $(4) its results
define eco_round
.PHONY: top-$(1) top-$(1)-final top-$(1)-gds
top-$(1): $(2)
	$$(call backend_stage,rld_top,$(1),$(3),$$(call eco_round_results,$(1))/5_route.odb) \
		--inputs flow/rld_top/backend.mk $$(FLOW_SCRIPTS)/eco.tcl -- \
		sh -c 'mkdir -p $$(call eco_round_results,$(1)) && \
			cp $(4)/6_final.odb $(4)/6_final_slow.spef $(4)/6_final_fast.spef $$(call eco_round_results,$(1))/ && \
			cp $(4)/6_final.sdc $$(call eco_round_results,$(1))/6_final.sdc && \
			cp $(4)/6_final.sdc $$(call eco_round_results,$(1))/5_route.sdc && \
			$$(call eco_round_orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/$$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco'

top-$(1)-final: top-$(1)
	$$(call backend_stage,rld_top,$(1)_final,$(1),$$(call eco_round_results,$(1))/6_final.odb) \
		--inputs $$(FLOW_SCRIPTS)/backend_final_report.tcl constraints/rld_top_func.sdc -- \
		$$(call eco_round_orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

top-$(1)-gds: top-$(1)-final slice-gds
	$$(call backend_stage,rld_top,$(1)_gds,$(1)_final,$$(call eco_round_results,$(1))/6_final.gds) \
		--inputs flow/rld_top/backend.mk $$(TOP_SLICE_GDS) -- $$(call eco_round_orfs,$(1)) do-gds
endef

$(eval $(call eco_round,eco,top-final,final,$(TOP_BACKEND)))
$(eval $(call eco_round,eco2,top-eco-final,eco_final,$(call eco_round_results,eco)))

# make signoff runs both rounds, and sign-off, the own checks and the hand-off read the top from the
# eco2 variant.

# SLICE VIEWS
# LEF and one Liberty file a corner from the routed slice, each corner in a session of its own, into a
# folder that the top's configuration names.
SLICE_VIEWS_DIR = $(call flow_work,rld_slice)/views
.PHONY: slice-views
slice-views: slice-final
	$(call backend_stage,rld_slice,views,final,$(SLICE_VIEWS_DIR)/rld_slice_slow.lib) \
		--inputs $(FLOW_SCRIPTS)/backend_views.tcl constraints/rld_slice.sdc -- \
		sh -c 'mkdir -p $(SLICE_VIEWS_DIR) && for corner in fast typ slow; do \
			$(call backend_orfs,rld_slice) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/backend_views.tcl \
				RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS_DIR) || exit 1; done'

slice-backend: slice-views
