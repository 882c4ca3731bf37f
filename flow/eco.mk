# PATCH AND COPY
# The ECO's RTL and test change is a patch, applied to a copy of the checkout with a build folder of
# its own. Release 1.0's RTL and scripts stay as they are, so that make still rebuilds its databases.
ECO_PATCH := eco/rld-$(VERSION_ECO).patch
ECO_SOURCE := build/eco/src
ECO_BASE := $(ECO_SOURCE)/build/base

# PATCHED COPY
# Exactly the files that git tracks, with their content in the working tree, and the patch on top.
# The copy is made again only when the content of a tracked file or of the patch changes. Its build
# folder is kept across copies and is always a real folder: a link back into this build would loop.
.PHONY: eco-source eco-copy
eco-source:
	@test -s $(ECO_PATCH) || { echo "$(ECO_PATCH) is missing"; exit 1; }
	@files=$$(git ls-files) && [ -n "$$files" ] || { echo "git lists no tracked files"; exit 1; }; \
	python3 $(FLOW_SCRIPTS)/stage.py --stamp build/eco/source.stamp --output $(ECO_SOURCE)/Makefile \
		--inputs $$files $(ECO_PATCH) -- $(MAKE) --no-print-directory eco-copy
	@status=0; \
	for limits in $$({ ls signoff/*.limits.toml; cd $(ECO_SOURCE) && ls signoff/*.limits.toml; } | sort -u); do \
		cmp $$limits $(ECO_SOURCE)/$$limits || { echo "the patched copy changes the locked $$limits"; status=1; }; \
	done; \
	exit $$status

eco-copy:
	@if [ -L $(ECO_SOURCE)/build ]; then echo "$(ECO_SOURCE)/build must not be a link"; exit 1; fi
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)/build
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE).new
	patch -d $(ECO_SOURCE).new -p1 --forward --no-backup-if-mismatch --fuzz=0 -i $(CURDIR)/$(ECO_PATCH) </dev/null \
		|| { rm -rf $(ECO_SOURCE).new; echo "$(ECO_PATCH) does not apply cleanly"; exit 1; }
	mv $(ECO_SOURCE)/build $(ECO_SOURCE).new/build
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# FUNCTION CHECKS
# The patched RTL against its bench, coverage and mutants, as CI runs them on release 1.0. lock has no
# locked folder beside the copy and reads N/A there, so eco-source compares the limits itself.
ECO_FUNCTION := lock,design,bench,coverage,mutants
.PHONY: eco-function eco-function-slice eco-function-top
eco-function-slice eco-function-top: eco-function-%: eco-source
	cd $(ECO_SOURCE) && signoff run signoff/rld_$*_eco.toml -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION) \
		--out build/signoff/ci-rld_$*_eco

eco-function: eco-function-slice eco-function-top

# RELEASE 1.0 DATABASES
# Linked into the copy's build/base: the routed slice as the ECO's start, the top's netlist and
# its database after the second timing ECO round, whose layout the ECO keeps, with its DEF as the
# start of the top's frozen table (sign-off refuses a start that equals the final database).
eco_link = test -s $(1) || { echo "$(1) is missing"; exit 1; }; mkdir -p $(dir $(2)) && ln -sfr $(1) $(2)

.PHONY: eco-base
eco-base: slice-backend top-eco2-gds eco-source
	$(call eco_link,$(call backend_results,rld_slice)/6_final.odb,$(ECO_BASE)/rld_slice/6_final.odb)
	$(call eco_link,$(TOP_NETLIST),$(ECO_BASE)/rld_top/1_2_yosys.v)
	$(call eco_link,$(call eco_round_results,eco2)/6_final.odb,$(ECO_BASE)/rld_top/6_final.odb)
	$(call eco_link,$(call eco_round_results,eco2)/6_final.def,$(ECO_BASE)/rld_top/6_final.def)

# PATCHED SYNTHESIS
# The copy's own synthesis target, so the patched netlist is made as release 1.0's was.
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) slice-synth

# CHANGED CONES
# Every endpoint of the release 1.0 netlist and the patched one compared by its function of the
# registers, ports and macros, and the fan-in cones of the changed ones written for the layout ECO.
ECO_BUILD := build/eco
ECO_CONES := $(ECO_BUILD)/rld_slice/cones.json
ECO_BASE_NETLIST = $(call flow_results,rld_slice)/1_2_yosys.v
ECO_PATCHED_NETLIST = $(ECO_SOURCE)/$(call flow_results,rld_slice)/1_2_yosys.v

.PHONY: eco-cones
eco-cones: eco-synth slice-final
	mkdir -p $(dir $(ECO_CONES))
	python3 $(FLOW_SCRIPTS)/stage.py --stamp $(ECO_BUILD)/cones.stamp --output $(ECO_CONES) \
		--inputs $(ECO_BASE_NETLIST) $(ECO_PATCHED_NETLIST) $(call backend_results,rld_slice)/6_final.odb \
			$(FLOW_SCRIPTS)/eco_cones.py $(FLOW_SCRIPTS)/eco_cones.tcl -- \
		python3 $(FLOW_SCRIPTS)/eco_cones.py --base $(ECO_BASE_NETLIST) --patched $(ECO_PATCHED_NETLIST) \
			--database $(call backend_results,rld_slice)/6_final.odb --json $(ECO_CONES) \
			--report $(ECO_BUILD)/rld_slice/cones.rpt --work $(ECO_BUILD)/rld_slice/cones --jobs 4

# LAYOUT ECO
# A flow variant of the slice that starts from a copy of the back end's final database and its
# extracted parasitics (flow/scripts/eco_slice.tcl), then runs the flow's own fill, final report and
# GDS steps. Its views are written one corner a session, as the back end's are. The copy's
# build/eco/rld_slice, which its sign-off configuration reads, is a link to the variant's results.
SLICE_ECO_VARIANT := eco$(subst .,,$(VERSION_ECO))
SLICE_ECO_RESULTS = $(call flow_work,rld_slice)/results/$(FLOW_PLATFORM)/rld_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_VIEWS = $(SLICE_ECO_RESULTS)/views
slice_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rld_slice/eco.mk \
	WORK_HOME=$(CURDIR)/$(call flow_work,rld_slice) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BACKEND_CORES_rld_slice) \
	FLOW_VARIANT=$(SLICE_ECO_VARIANT)
slice_eco_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,rld_slice)/$(SLICE_ECO_VARIANT)_$(1).stamp \
	--previous $(call flow_work,rld_slice)/$(2).stamp --output $(SLICE_ECO_RESULTS)/$(3) \
	--settings NUM_CORES=$(BACKEND_CORES_rld_slice)
SLICE_FINAL = $(call backend_results,rld_slice)

.PHONY: slice-eco slice-eco-final slice-eco-gds slice-eco-views
slice-eco: eco-cones slice-backend
	$(call slice_eco_stage,route,final,5_route.odb) \
		--inputs flow/rld_slice/eco.mk $(FLOW_SCRIPTS)/eco_slice.tcl $(FLOW_SCRIPTS)/eco_cones.tcl $(ECO_CONES) -- \
		sh -c 'mkdir -p $(SLICE_ECO_RESULTS) && \
			cp $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final_slow.spef $(SLICE_FINAL)/6_final_fast.spef $(SLICE_ECO_RESULTS)/ && \
			cp $(SLICE_FINAL)/6_final.sdc $(SLICE_ECO_RESULTS)/6_final.sdc && \
			cp $(SLICE_FINAL)/6_final.sdc $(SLICE_ECO_RESULTS)/5_route.sdc && \
			$(slice_eco_orfs) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/eco_slice.tcl RUN_LOG_NAME_STEM=5_4_eco \
				ECO_CONES=$(CURDIR)/$(ECO_CONES)'

slice-eco-final: slice-eco
	$(call slice_eco_stage,final,$(SLICE_ECO_VARIANT)_route,6_final.odb) \
		--inputs $(FLOW_SCRIPTS)/backend_final_report.tcl constraints/rld_slice_func.sdc -- \
		$(slice_eco_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

slice-eco-gds: slice-eco-final
	$(call slice_eco_stage,gds,$(SLICE_ECO_VARIANT)_final,6_final.gds) -- $(slice_eco_orfs) do-gds

slice-eco-views: slice-eco-final
	$(call slice_eco_stage,views,$(SLICE_ECO_VARIANT)_final,views/rld_slice_slow.lib) \
		--inputs $(FLOW_SCRIPTS)/backend_views.tcl constraints/rld_slice.sdc -- \
		sh -c 'mkdir -p $(SLICE_ECO_VIEWS) && for corner in fast typ slow; do \
			$(slice_eco_orfs) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/backend_views.tcl \
				RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(CURDIR)/$(SLICE_ECO_VIEWS) || exit 1; done'
	mkdir -p $(ECO_SOURCE)/build/eco
	ln -sfn $(abspath $(SLICE_ECO_RESULTS)) $(ECO_SOURCE)/build/eco/rld_slice

# PICTURE
# The ECO'd slice with every added or resized cell marked in red (flow/scripts/eco_picture.py).
ECO_PICTURE := $(ECO_BUILD)/rld_slice/eco_slice.png
ECO_PICTURE_LEFS = $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
.PHONY: eco-picture
eco-picture: slice-eco-final
	klayout -zz -r $(FLOW_SCRIPTS)/eco_picture.py -rd def=$(SLICE_ECO_RESULTS)/6_final.def \
		-rd lefs="$(ECO_PICTURE_LEFS)" -rd changes=$(ECO_CHANGES) -rd png=$(ECO_PICTURE)

# TOP GDS
# The release 1.0 top after its second timing ECO round stays as it is: its database and parasitics
# are copied into a flow variant of the top, and its GDS is streamed again with the ECO'd slice's GDS
# in its four instances.
TOP_ECO_RESULTS = $(call eco_round_results,$(SLICE_ECO_VARIANT))
# The GDS step streams the DEF that the final report wrote, and logs into the variant's folder.
TOP_ECO_LOGS = $(call flow_work,rld_top)/logs/$(FLOW_PLATFORM)/rld_top/$(SLICE_ECO_VARIANT)
top_eco_stage = python3 $(FLOW_SCRIPTS)/stage.py --stamp $(call flow_work,rld_top)/$(SLICE_ECO_VARIANT)_$(1).stamp \
	--previous $(call flow_work,rld_top)/$(2).stamp --output $(TOP_ECO_RESULTS)/$(3) --settings NUM_CORES=$(BACKEND_CORES_rld_top)
.PHONY: eco-top-final eco-top-gds
eco-top-final: top-eco2-gds
	$(call top_eco_stage,final,eco2_gds,6_final.odb) -- sh -c 'mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) && \
		cd $(call eco_round_results,eco2) && cp 6_final.odb 6_final.sdc 6_final.def 6_final.v \
			6_final_slow.spef 6_final_typ.spef 6_final_fast.spef $(abspath $(TOP_ECO_RESULTS))/'

eco-top-gds: eco-top-final slice-eco-gds slice-eco-views
	$(call top_eco_stage,gds,$(SLICE_ECO_VARIANT)_final,6_final.gds) \
		--inputs $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_ECO_VIEWS)/rld_slice.lef -- \
		$(call eco_round_orfs,$(SLICE_ECO_VARIANT)) SLICE_GDS=$(abspath $(SLICE_ECO_RESULTS))/6_final.gds \
			SLICE_VIEWS=$(abspath $(SLICE_ECO_VIEWS)) do-gds
	mkdir -p $(ECO_SOURCE)/build/eco
	ln -sfn $(abspath $(TOP_ECO_RESULTS)) $(ECO_SOURCE)/build/eco/rld_top

# FROZEN EXCEPTIONS
# The slice ECO's frozen table lists the cells that the layout ECO removed and the flops that it added
# (signoff/rld_slice_eco.toml, between its markers). make eco-frozen writes them from the change list;
# the sign-off run fails first when the committed list differs from it.
ECO_CHANGES = $(call flow_work,rld_slice)/reports/$(FLOW_PLATFORM)/rld_slice/$(SLICE_ECO_VARIANT)/eco_changes.rpt
.PHONY: eco-frozen eco-frozen-check
eco-frozen: slice-eco
	python3 $(FLOW_SCRIPTS)/eco_frozen.py $(ECO_CHANGES) signoff/rld_slice_eco.toml --write

eco-frozen-check: slice-eco
	python3 $(FLOW_SCRIPTS)/eco_frozen.py $(ECO_CHANGES) signoff/rld_slice_eco.toml

# SIGN-OFF
# As make signoff: each part records its exit status and runs to its end. The configurations run from
# the copy's root, because the bench reads its cases relative to it. Statuses and reports stay in
# the copy's build/signoff. SIGNOFF_FLAGS=--record writes the copy's runs/signoff.csv, never this one.
ECO_SIGNOFF_OUT := $(ECO_SOURCE)/build/signoff
.PHONY: eco-signoff-slice eco-signoff-top eco-signoff-own eco-own-checks eco-handoff eco
eco-signoff-slice: slice-eco-gds slice-eco-views eco-base
	mkdir -p $(ECO_SIGNOFF_OUT); rm -f $(ECO_SIGNOFF_OUT)/rld_slice_eco.status
	python3 $(FLOW_SCRIPTS)/eco_frozen.py $(ECO_CHANGES) signoff/rld_slice_eco.toml
	cd $(ECO_SOURCE) && { signoff run signoff/rld_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/rld_slice_eco; echo $$? > build/signoff/rld_slice_eco.status; }

# The top's levels check reads the slice's report from the run before.
eco-signoff-top: slice-eco-views eco-top-gds eco-base eco-signoff-slice
	mkdir -p $(ECO_SIGNOFF_OUT); rm -f $(ECO_SIGNOFF_OUT)/rld_top_eco.status
	cd $(ECO_SOURCE) && { signoff run signoff/rld_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/rld_top_eco; echo $$? > build/signoff/rld_top_eco.status; }

# OWN CHECKS
# The release 1.0 top with the ECO'd slice in its four places: flat timing, slice budgets, clock
# figures, floorplans, scan shift with the new chain lengths and the four-state reset check.
eco-own-checks: slice-eco-final
	$(MAKE) --no-print-directory own-checks OWN_SLICE_STAGE=$(SLICE_ECO_VARIANT)/6_final OWN_TOP_STAGE=eco2/6_final

eco-signoff-own: eco-signoff-slice eco-signoff-top
	rm -f $(ECO_SIGNOFF_OUT)/own-checks.status
	$(MAKE) --no-print-directory eco-own-checks; echo $$? > $(ECO_SIGNOFF_OUT)/own-checks.status

# HAND-OFF
# Views of release 1.1 from the ECO'd slice and the unchanged top, checked against the records of the
# stages that wrote them, in a folder of their own.
ECO_HANDOFF_DIR := build/handoff-$(VERSION_ECO)
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_VERSION=$(VERSION_ECO) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
		HANDOFF_SLICE_FINAL=$(SLICE_ECO_RESULTS)/6_final HANDOFF_SLICE_STAGE=$(SLICE_ECO_VARIANT)_ \
		HANDOFF_TOP_FINAL=$(TOP_ECO_RESULTS)/6_final \
		SLICE_VIEW_FILES="$(foreach view,rld_slice.lef $(foreach corner,slow typ fast,rld_slice_$(corner).lib),$(SLICE_ECO_VIEWS)/$(view))" \
		SLICE_VIEWS=$(abspath $(SLICE_ECO_VIEWS))

# WHOLE ECO
# From a clean checkout: the release 1.0 databases, the patched copy and its synthesis, the layout
# ECO, both sign-off runs, the own checks, the picture of the ECO'd slice and the hand-off of release
# 1.1.
eco: eco-signoff-slice eco-signoff-top eco-signoff-own eco-picture
	@status=0; \
	for part in rld_slice_eco rld_top_eco own-checks; do \
		code=$$(cat $(ECO_SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
		echo "ECO part $$part: exit $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-handoff || { echo "ECO part handoff: failed"; status=1; }; \
	exit $$status
