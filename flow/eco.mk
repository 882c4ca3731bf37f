# ECO SETTINGS
# Release 1.1 changes the function of the routed slice of release 1.0 by an ECO. The RTL and scripts
# of release 1.0 stay as they are, so that make still rebuilds its databases. The RTL and test change
# is one patch for patch -p1, applied to a copy of the checkout in build/eco/src with a build folder
# of its own. The ECO's sign-off configurations run from the copy's root, because the bench reads its
# cases relative to it.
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
# its database after the second timing ECO round, whose layout the ECO keeps.
eco_link = test -s $(1) || { echo "$(1) is missing"; exit 1; }; mkdir -p $(dir $(2)) && ln -sfr $(1) $(2)

.PHONY: eco-base
eco-base: slice-backend top-eco2-gds eco-source
	$(call eco_link,$(call backend_results,rld_slice)/6_final.odb,$(ECO_BASE)/rld_slice/6_final.odb)
	$(call eco_link,$(TOP_NETLIST),$(ECO_BASE)/rld_top/1_2_yosys.v)
	$(call eco_link,$(call eco_round_results,eco2)/6_final.odb,$(ECO_BASE)/rld_top/6_final.odb)

# PATCHED SYNTHESIS
# The copy's own synthesis target, so the patched netlist is made as release 1.0's was.
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) slice-synth

# LAYOUT ECO
# The slice's database and GDS go to build/eco/rld_slice in the copy, its views to views/ beside
# them, and the top's GDS merged again with the new slice to build/eco/rld_top.
.PHONY: slice-eco slice-eco-views eco-top-gds
slice-eco: eco-synth eco-base
	@echo "slice-eco: layout ECO not written yet"; exit 1

slice-eco-views: slice-eco
	@echo "slice-eco-views: LEF and Liberty views of the ECO'd slice not written yet"; exit 1

eco-top-gds: slice-eco eco-base
	@echo "eco-top-gds: merge of the release $(VERSION) top with the ECO'd slice GDS not written yet"; exit 1

# SIGN-OFF
# As make signoff: each part records its exit status and runs to its end. Statuses and reports stay in
# the copy's build/signoff. SIGNOFF_FLAGS=--record writes the copy's runs/signoff.csv, never this one.
ECO_SIGNOFF_OUT := $(ECO_SOURCE)/build/signoff
.PHONY: eco-signoff-slice eco-signoff-top eco-signoff-own eco-own-checks eco-handoff eco
eco-signoff-slice: slice-eco
	mkdir -p $(ECO_SIGNOFF_OUT); rm -f $(ECO_SIGNOFF_OUT)/rld_slice_eco.status
	cd $(ECO_SOURCE) && { signoff run signoff/rld_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/rld_slice_eco; echo $$? > build/signoff/rld_slice_eco.status; }

# The top's levels check reads the slice's report from the run before.
eco-signoff-top: slice-eco-views eco-top-gds eco-signoff-slice
	mkdir -p $(ECO_SIGNOFF_OUT); rm -f $(ECO_SIGNOFF_OUT)/rld_top_eco.status
	cd $(ECO_SOURCE) && { signoff run signoff/rld_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/rld_top_eco; echo $$? > build/signoff/rld_top_eco.status; }

eco-own-checks:
	@echo "eco-own-checks: own checks of the ECO'd slice in the release $(VERSION) top not written yet"; exit 1

eco-signoff-own: eco-signoff-slice eco-signoff-top
	rm -f $(ECO_SIGNOFF_OUT)/own-checks.status
	$(MAKE) --no-print-directory eco-own-checks; echo $$? > $(ECO_SIGNOFF_OUT)/own-checks.status

eco-handoff:
	@echo "eco-handoff: hand-off of release $(VERSION_ECO) not written yet"; exit 1

# WHOLE ECO
# From a clean checkout: the release 1.0 databases, the patched copy and its synthesis, the layout
# ECO, both sign-off runs, the own checks and the hand-off of release 1.1.
eco: eco-signoff-slice eco-signoff-top eco-signoff-own
	@status=0; \
	for part in rld_slice_eco rld_top_eco own-checks; do \
		code=$$(cat $(ECO_SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
		echo "ECO part $$part: exit $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-handoff || { echo "ECO part handoff: failed"; status=1; }; \
	exit $$status
