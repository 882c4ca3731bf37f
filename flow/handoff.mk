# HAND-OFF SETTINGS
# The views for chip integration, written from the final databases that make signoff leaves. Nothing
# here builds a database: an input that is missing, or that is not the file its stage wrote, fails the
# target. Each part empties its own folder first, so a view of an earlier hand-off never survives a
# failed one.
HANDOFF_DIR := build/handoff
HANDOFF_VERSION ?= $(VERSION)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SLICE_FINAL = $(call eco_round_results,rld_slice,eco)/6_final
# The stages that wrote the slice's final database and GDS: eco_final and eco_gds for its ECO round.
HANDOFF_SLICE_STAGE ?= eco_
# The top's final database is the ECO'd one. Another is named by its path without the suffix, for
# example HANDOFF_TOP_FINAL=build/flow/rld_top/results/ihp-sg13g2/rld_top/backend/6_final.
HANDOFF_TOP_FINAL ?= $(call eco_round_results,rld_top,eco5)/6_final

handoff_database_files = $(1).odb $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef)
handoff_final_files = $(call handoff_database_files,$(1)) $(1).gds
# The stages that wrote the top's final database and GDS follow its flow variant: final and gds for
# the back end, eco5_final and eco5_gds for the last ECO round.
handoff_top_variant = $(notdir $(patsubst %/,%,$(dir $(HANDOFF_TOP_FINAL))))
HANDOFF_TOP_STAGE = $(if $(filter $(BACKEND_VARIANT),$(handoff_top_variant)),,$(handoff_top_variant)_)

# INPUT CHECK
# Each input is compared with the hash that its stage recorded when it wrote the file
# (build/flow/LEVEL/STAGE.sha256, flow/scripts/stage.py), as the stages compare their own inputs.
# A file that a stage merged into its output is compared with the hash recorded as its input.
# $(1) level, $(2) stage, $(3) files
handoff_check = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,$(1))/$(2).stamp --check $(3)
handoff_check_input = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,$(1))/$(2).stamp --check-input $(3)
handoff_sources = { echo "Kyushu-RLD $(HANDOFF_VERSION)"; git describe --always --dirty; sha256sum $(1); } >$(HANDOFF_DIR)/$(2)/sources.txt

# $(1) level, $(2) final database; the flow's own settings of the level, its logs under build/handoff
handoff_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(call backend_config,$(1)) \
	WORK_HOME=$(abspath $(HANDOFF_WORK)/$(1)) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(HANDOFF_THREADS) \
	FLOW_VARIANT=handoff RESULTS_DIR=$(abspath $(dir $(2))) SLICE_VIEWS=$(CURDIR)/$(SLICE_ECO_VIEWS_DIR)

# NETLIST, PARASITICS AND CONSTRAINTS
# $(1) level, $(2) final database. The netlist is written from the database, because the flow's
# 6_final.v leaves out the antenna diodes through whose pins the SPEF files run some nets. Each mode's
# SDC is written back from the sign-off constraints on the final database (flow/scripts/handoff_sdc.tcl).
# A constraint that finds nothing in the database fails the part: the checkout's constraints then
# belong to another database.
define handoff_level
	for corner in $(HANDOFF_CORNERS); do cp $(2)_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done
	STA_DB=$(2).odb STA_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v STA_PARASITICS=final \
		STA_LIBERTY=$(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		openroad -no_splash -exit -threads 1 scripts/sta_inputs.tcl >$(HANDOFF_WORK)/$(1)/netlist.log 2>&1 \
		&& test -s $(HANDOFF_DIR)/$(1)/$(1).v || { tail -20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			CORNERS="$(HANDOFF_CORNERS)" HANDOFF_FINAL=$(abspath $(2)) \
			HANDOFF_MODE_SDC="constraints/$(1)_$$mode.sdc constraints/$(1).sdc" \
			HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/$(1))/$(1)_$$mode.sdc >$(HANDOFF_WORK)/$(1)/sdc_$$mode.log 2>&1 \
			&& test -s $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$$mode.log; exit 1; }; \
		if grep "^\[WARNING STA-[0-9]*\] .* not found\.$$" $(HANDOFF_WORK)/$(1)/sdc_$$mode.log; then \
			echo "the $$mode constraints name objects that $(2).odb does not hold"; \
			rm $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; exit 1; fi; \
	done
endef

# SLICE
# The abstract and the timing views of the slice after its ECO round, which the top's sign-off reads.
HANDOFF_SLICE = $(HANDOFF_DIR)/rld_slice
.PHONY: handoff handoff-slice handoff-top handoff-flat
handoff-slice:
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_WORK)/rld_slice
	@status=0; \
	$(call handoff_check,rld_slice,$(HANDOFF_SLICE_STAGE)final,$(call handoff_database_files,$(HANDOFF_SLICE_FINAL))) || status=1; \
	$(call handoff_check,rld_slice,$(HANDOFF_SLICE_STAGE)gds,$(HANDOFF_SLICE_FINAL).gds) || status=1; \
	$(call handoff_check,rld_slice,eco_views,$(SLICE_ECO_VIEW_FILES)) || status=1; \
	exit $$status
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_WORK)/rld_slice
	$(call handoff_sources,$(call handoff_final_files,$(HANDOFF_SLICE_FINAL)) $(SLICE_ECO_VIEW_FILES),rld_slice)
	cp $(SLICE_ECO_VIEW_FILES) $(HANDOFF_SLICE)/
	cp $(HANDOFF_SLICE_FINAL).gds $(HANDOFF_SLICE)/rld_slice.gds
	$(call handoff_level,rld_slice,$(HANDOFF_SLICE_FINAL))

# TOP
# Liberty one corner a session, as for the slice: with several corners loaded, every view would get
# the slow clock-to-output. The view script reads RESULTS_DIR/6_final, so the top's database must keep
# that name.
HANDOFF_TOP = $(HANDOFF_DIR)/rld_top
handoff-top:
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/rld_top
	@if [ $(notdir $(HANDOFF_TOP_FINAL)) != 6_final ]; then echo "HANDOFF_TOP_FINAL must end in 6_final"; exit 1; fi
	@status=0; \
	$(call handoff_check,rld_top,$(HANDOFF_TOP_STAGE)final,$(call handoff_database_files,$(HANDOFF_TOP_FINAL))) || status=1; \
	$(call handoff_check,rld_top,$(HANDOFF_TOP_STAGE)gds,$(HANDOFF_TOP_FINAL).gds) || status=1; \
	$(call handoff_check_input,rld_top,$(HANDOFF_TOP_STAGE)gds,$(HANDOFF_SLICE_FINAL).gds) || status=1; \
	exit $$status
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/rld_top/views
	$(call handoff_sources,$(call handoff_final_files,$(HANDOFF_TOP_FINAL)),rld_top)
	python3 $(FLOW_SCRIPTS)/handoff_gds.py $(HANDOFF_TOP_FINAL).gds --top rld_top --block rld_slice --count 4
	cp $(HANDOFF_TOP_FINAL).gds $(HANDOFF_TOP)/rld_top.gds
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_orfs,rld_top,$(HANDOFF_TOP_FINAL)) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/handoff_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(HANDOFF_WORK))/rld_top/views \
			>$(HANDOFF_WORK)/rld_top/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/rld_top/views_$$corner.log; exit 1; }; \
		sed "s/^library (rld_slice_$$corner)/library (rld_top_$$corner)/" $(HANDOFF_WORK)/rld_top/views/rld_slice_$$corner.lib \
			>$(HANDOFF_TOP)/rld_top_$$corner.lib && grep -q "^library (rld_top_$$corner)" $(HANDOFF_TOP)/rld_top_$$corner.lib \
			|| exit 1; \
	done
	cp $(HANDOFF_WORK)/rld_top/views/rld_slice.lef $(HANDOFF_TOP)/rld_top.lef
	$(call handoff_level,rld_top,$(HANDOFF_TOP_FINAL))

# FLAT TIMING AND SLICE BUDGETS
# The project's own flat timing and slice budgets, on the hand-off netlists and SPEF files. Both run to
# their end, and the part fails when either does.
HANDOFF_FLAT = $(HANDOFF_DIR)/flat
handoff_flat_inputs = --top-inputs $(HANDOFF_WORK)/flat/rld_top --slice-inputs $(HANDOFF_WORK)/flat/rld_slice --threads 3
handoff-flat:
	rm -rf $(HANDOFF_FLAT) $(HANDOFF_WORK)/flat
	python3 $(FLOW_SCRIPTS)/handoff_flat_inputs.py rld_slice --views $(HANDOFF_SLICE) --out $(HANDOFF_WORK)/flat/rld_slice
	python3 $(FLOW_SCRIPTS)/handoff_flat_inputs.py rld_top --views $(HANDOFF_TOP) --out $(HANDOFF_WORK)/flat/rld_top
	status=0; \
	python3 scripts/flat_timing.py $(handoff_flat_inputs) --out $(HANDOFF_FLAT)/timing || status=1; \
	python3 scripts/slice_budgets.py $(handoff_flat_inputs) --out $(HANDOFF_FLAT)/budgets || status=1; \
	exit $$status

# ALL VIEWS
# Every part runs to its end when another fails, and the target fails when any part does.
handoff:
	@failed=""; \
	for part in handoff-slice handoff-top handoff-flat; do \
		echo "== $$part"; \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF PASS"
