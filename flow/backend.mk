# BACK-END SETTINGS
# The slice from its clock tree to GDS and its views for the top. Stages run on a fixed four threads
# so that they can share the machine with the other level's runs.
BACKEND_CORES := 4
SLICE_BACKEND_CONFIG = flow/rld_slice/backend.mk
SLICE_WORK = $(call flow_work,rld_slice)
SLICE_PLACED_RESULTS = $(call flow_results,rld_slice)
SLICE_VIEWS_DIR = $(SLICE_WORK)/views
# The back end runs as a flow variant of its own, from a copy of the clock tree database. flow.mk's
# slice-grt writes base/5_1_grt.odb with the floorplan's settings, and would otherwise replace the
# global route under a detailed route in progress.
SLICE_VARIANT = backend
SLICE_RESULTS = $(SLICE_WORK)/results/$(FLOW_PLATFORM)/rld_slice/$(SLICE_VARIANT)
backend_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_BACKEND_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE_WORK) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BACKEND_CORES) FLOW_VARIANT=$(SLICE_VARIANT)
# $(1) stamp, $(2) stamp of the stage before, $(3) database or file the stage leaves
backend_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(SLICE_WORK)/$(1).stamp --previous $(SLICE_WORK)/$(2).stamp \
	--output $(3) --settings NUM_CORES=$(BACKEND_CORES)

# STAGES
.PHONY: slice-groute slice-groute-timing slice-route slice-fill slice-final slice-gds slice-views slice-backend
slice-groute: slice-cts
	$(call backend_stage,groute,cts,$(SLICE_RESULTS)/5_1_grt.odb) \
		--inputs $(SLICE_BACKEND_CONFIG) $(FLOW_SCRIPTS)/backend_global_route.tcl $(FLOW_SCRIPTS)/backend_global_repair.tcl -- \
		sh -c 'mkdir -p $(SLICE_RESULTS) && cp $(SLICE_PLACED_RESULTS)/4_cts.odb $(SLICE_PLACED_RESULTS)/4_cts.sdc $(SLICE_RESULTS)/ && \
			$(backend_orfs) do-5_1_grt'

# Functional-mode timing of the global route, to judge it before the detailed route.
slice-groute-timing: slice-groute
	$(backend_orfs) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/backend_timing.tcl RUN_LOG_NAME_STEM=timing_groute

slice-route: slice-groute
	$(call backend_stage,route,groute,$(SLICE_RESULTS)/5_2_route.odb) --inputs $(SLICE_BACKEND_CONFIG) -- \
		$(backend_orfs) do-5_2_route

slice-fill: slice-route
	$(call backend_stage,fill,route,$(SLICE_RESULTS)/5_route.odb) --inputs $(SLICE_BACKEND_CONFIG) -- \
		$(backend_orfs) do-5_3_fillcell do-5_route do-5_route.sdc

slice-final: slice-fill
	$(call backend_stage,final,fill,$(SLICE_RESULTS)/6_final.odb) \
		--inputs $(SLICE_BACKEND_CONFIG) $(FLOW_SCRIPTS)/backend_final_report.tcl constraints/rld_slice_func.sdc -- \
		$(backend_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

slice-gds: slice-final
	$(call backend_stage,gds,final,$(SLICE_RESULTS)/6_final.gds) --inputs $(SLICE_BACKEND_CONFIG) -- \
		$(backend_orfs) do-gds

# SLICE VIEWS
# LEF and one Liberty file a corner from the routed slice, each corner in a session of its own, into a
# folder that the top's configuration names.
slice-views: slice-final
	$(call backend_stage,views,final,$(SLICE_VIEWS_DIR)/rld_slice_slow.lib) \
		--inputs $(FLOW_SCRIPTS)/backend_views.tcl constraints/rld_slice.sdc -- \
		sh -c 'mkdir -p $(SLICE_VIEWS_DIR) && for corner in fast typ slow; do \
			$(backend_orfs) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/backend_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
				CORNERS=$$corner VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS_DIR) || exit 1; done'

slice-backend: slice-gds slice-views
