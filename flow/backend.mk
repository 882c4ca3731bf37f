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
	FLOW_VARIANT=$(BACKEND_VARIANT) $(LEVEL_SETTINGS_$(1))
# $(1) level, $(2) stamp, $(3) stamp of the stage before, $(4) database or file the stage leaves
backend_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,$(1))/$(2).stamp \
	--previous $(call flow_work,$(1))/$(3).stamp --output $(4) --settings NUM_CORES=$(BACKEND_CORES_$(1))
BACKEND_SCRIPTS = $(FLOW_SCRIPTS)/backend_global_route.tcl $(FLOW_SCRIPTS)/backend_global_repair.tcl \
	$(FLOW_SCRIPTS)/block_diodes.tcl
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

# TIMING ECO
# The routed level's last setup, hold, slew and capacitance misses are repaired on its extracted
# database, and only the nets of changed cells are routed again (flow/scripts/eco.tcl). Fill, the
# final report and the GDS then run as the flow's own steps in the round's variant. The rerouted nets
# move timing again once extracted (run top-11: +0.121 ns of setup estimated, -0.162 ns extracted). A
# second round of the top (eco2) repairs the first round's extracted result. In run top-11 its
# detailed route stood at 22 to 36 markers and was stopped; on run top-12's database (by hand) it
# changed 12 cells, routed clean and took setup from -0.171 to +0.056 ns and hold from -0.032 to
# +0.042 ns. The slice has one round (eco), whose configuration adds the ECO margins to its back end's.
# A third round of the top (eco3) runs flow/rld_top/slice_clock.tcl in place of the repair, and a
# fourth (eco4) puts a delay cell at each pin still short of hold (flow/rld_top/hold_pins.tcl). In run
# top-19 one scan input missed hold by 0.006 ns after the third, and a round of the repair left it so.
# A fifth (eco5) puts a buffer at each register clock pin whose slew is over the limit
# (flow/rld_top/clock_pins.tcl): in run top-21 the tree left one register on a branch net.
ECO_CONFIG_rld_top = flow/rld_top/backend.mk
ECO_CONFIG_rld_slice = flow/rld_slice/timing_eco.mk
ECO_CONFIG_rld_top_eco3 = flow/rld_top/slice_clock.mk
ECO_SCRIPT_rld_top_eco3 = flow/rld_top/slice_clock.tcl
ECO_CONFIG_rld_top_eco4 = flow/rld_top/hold_pins.mk
ECO_SCRIPT_rld_top_eco4 = flow/rld_top/hold_pins.tcl
ECO_CONFIG_rld_top_eco5 = flow/rld_top/clock_pins.mk
ECO_SCRIPT_rld_top_eco5 = flow/rld_top/clock_pins.tcl
eco_config = $(or $(ECO_CONFIG_$(1)_$(2)),$(ECO_CONFIG_$(1)))
eco_script = $(or $(ECO_SCRIPT_$(1)_$(2)),$(FLOW_SCRIPTS)/eco.tcl)
eco_round_results = $(call flow_work,$(1))/results/$(FLOW_PLATFORM)/$(1)/$(2)
eco_round_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(call eco_config,$(1),$(2)) \
	WORK_HOME=$(CURDIR)/$(call flow_work,$(1)) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BACKEND_CORES_$(1)) FLOW_VARIANT=$(2) \
	$(LEVEL_SETTINGS_$(1))

# SLICE IN THE TOP
# The top merges the slice's GDS after its ECO. That file is an input of every top GDS stage, so the
# stage's record shows by content which slice the top holds. It is passed on the command line, which
# overrides SLICE_GDS in flow/rld_top/config.mk, the back end's GDS.
TOP_SLICE_GDS = $(call eco_round_results,rld_slice,eco)/6_final.gds
LEVEL_SETTINGS_rld_top = SLICE_GDS=$(CURDIR)/$(TOP_SLICE_GDS)

# $(1) level, $(2) target prefix, $(3) round and variant (eco, eco2), $(4) target before, $(5) its
# stamp, $(6) its results, $(7) the GDS stage's other prerequisites and inputs
define eco_round
.PHONY: $(2)-$(3) $(2)-$(3)-final $(2)-$(3)-gds
$(2)-$(3): $(4)
	$$(call backend_stage,$(1),$(3),$(5),$$(call eco_round_results,$(1),$(3))/5_route.odb) \
		--inputs $$(call eco_config,$(1),$(3)) $$(call eco_script,$(1),$(3)) $$(FLOW_SCRIPTS)/block_diodes.tcl \
			$$(FLOW_SCRIPTS)/block_diodes_round.tcl -- \
		sh -c 'mkdir -p $$(call eco_round_results,$(1),$(3)) && \
			cp $(6)/6_final.odb $(6)/6_final_slow.spef $(6)/6_final_fast.spef $$(call eco_round_results,$(1),$(3))/ && \
			cp $(6)/6_final.sdc $$(call eco_round_results,$(1),$(3))/6_final.sdc && \
			cp $(6)/6_final.sdc $$(call eco_round_results,$(1),$(3))/5_route.sdc && \
			$$(call eco_round_orfs,$(1),$(3)) run RUN_SCRIPT=$$(CURDIR)/$$(call eco_script,$(1),$(3)) RUN_LOG_NAME_STEM=5_4_eco'

$(2)-$(3)-final: $(2)-$(3)
	$$(call backend_stage,$(1),$(3)_final,$(3),$$(call eco_round_results,$(1),$(3))/6_final.odb) \
		--inputs $$(FLOW_SCRIPTS)/backend_final_report.tcl constraints/$(1)_func.sdc -- \
		$$(call eco_round_orfs,$(1),$(3)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(2)-$(3)-gds: $(2)-$(3)-final $(7)
	$$(call backend_stage,$(1),$(3)_gds,$(3)_final,$$(call eco_round_results,$(1),$(3))/6_final.gds) \
		--inputs $$(call eco_config,$(1),$(3)) $(7) -- $$(call eco_round_orfs,$(1),$(3)) do-gds
endef

$(eval $(call eco_round,rld_slice,slice,eco,slice-final,final,$(call backend_results,rld_slice),))
$(eval $(call eco_round,rld_top,top,eco,top-final,final,$(call backend_results,rld_top),$(TOP_SLICE_GDS)))
$(eval $(call eco_round,rld_top,top,eco2,top-eco-final,eco_final,$(call eco_round_results,rld_top,eco),$(TOP_SLICE_GDS)))
$(eval $(call eco_round,rld_top,top,eco3,top-eco2-final,eco2_final,$(call eco_round_results,rld_top,eco2),$(TOP_SLICE_GDS)))
$(eval $(call eco_round,rld_top,top,eco4,top-eco3-final,eco3_final,$(call eco_round_results,rld_top,eco3),$(TOP_SLICE_GDS)))
$(eval $(call eco_round,rld_top,top,eco5,top-eco4-final,eco4_final,$(call eco_round_results,rld_top,eco4),$(TOP_SLICE_GDS)))
$(TOP_SLICE_GDS): slice-eco-gds
top-gds: slice-eco-gds

# make signoff runs the five rounds, and sign-off, the own checks and the hand-off read the top from the
# eco5 variant and the slice from its eco variant.

# SLICE VIEWS
# LEF and one Liberty file a corner from the routed slice, each corner in a session of its own. The
# top is placed and routed on those of the slice's back end (build/flow/rld_slice/views, which its
# configuration names). Its sign-off and the hand-off read those of the slice after its ECO round,
# which changes only cells inside the slice: in run slice-18 the two differ by at most 7.7 ps at the
# slow corner and 2.5 ps at the fast one, and the top would be built again on new views.
SLICE_VIEWS_DIR = $(call flow_work,rld_slice)/views
SLICE_ECO_VIEWS_DIR = $(call eco_round_results,rld_slice,eco)/views
SLICE_ECO_VIEW_FILES = $(patsubst $(SLICE_VIEWS_DIR)/%,$(SLICE_ECO_VIEWS_DIR)/%,$(SLICE_VIEW_FILES))

# $(1) stamp, $(2) stamp before, $(3) folder, $(4) flow command of the database's variant
define slice_views_stage
	$(call backend_stage,rld_slice,$(1),$(2),$(3)/rld_slice_slow.lib) \
		--inputs $(FLOW_SCRIPTS)/backend_views.tcl constraints/rld_slice.sdc -- \
		sh -c 'mkdir -p $(3) && for corner in fast typ slow; do \
			$(4) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/backend_views.tcl \
				RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(CURDIR)/$(3) || exit 1; done'
endef

.PHONY: slice-views slice-eco-views
slice-views: slice-final
	$(call slice_views_stage,views,final,$(SLICE_VIEWS_DIR),$(call backend_orfs,rld_slice))

slice-eco-views: slice-eco-final
	$(call slice_views_stage,eco_views,eco_final,$(SLICE_ECO_VIEWS_DIR),$(call eco_round_orfs,rld_slice,eco))

slice-backend: slice-views slice-eco-views slice-eco-gds
