# Kyushu-RLD build and checks. Results go to build/, which is never committed.

SHELL := /bin/bash
# The release that the RTL and scripts build (make signoff, make handoff), named in each hand-off's
# build/handoff/LEVEL/sources.txt. Earlier releases are built at their own commits (README).
VERSION := 1.5
export TMPDIR ?= /tmp
SIGNOFF_JOBS ?= 8

.PHONY: all test lock bench-slice bench-top xcheck pytest early cases signoff

all: test

# FLOW STAGES AND OWN CHECKS
include flow/flow.mk
include flow/backend.mk
-include scripts/scan.mk
-include scripts/timing.mk
-include flow/handoff.mk

# FUNCTION CHECKS
lock:
	signoff lock

bench-slice:
	signoff run signoff/rld_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-rld_slice

bench-top:
	signoff run signoff/rld_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-rld_top

xcheck:
	scripts/xcheck.sh

# REFERENCE CASES
cases:
	python3 model/generate_cases.py tests/cases

# Some checks read the placed slice, so they run after ci-flow.
pytest:
	python3 -m pytest -q tests --ignore=tests/test_eco_cones.py --ignore=tests/test_eco_frozen.py

# SIGN-OFF
# Both levels from their RTL to GDS, the slice through its timing ECO round and the top through its
# five (two timing ECO rounds, the slice clock round, the hold pin round and the clock pin round), the
# sign-off command
# on each, and the project's own checks on the final databases. Each part records its exit
# status and the target fails if any part failed, so every part runs to its end. With make -j2 the
# slice's sign-off runs beside the top's back end. A release run passes no --record: its record check
# compares the figures with the committed runs/signoff.csv, so the checkout stays clean.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff-slice signoff-top signoff-own
signoff-slice: slice-backend
	mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/rld_slice.status
	signoff run signoff/rld_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rld_slice; \
		echo $$? > $(SIGNOFF_OUT)/rld_slice.status

signoff-top: top-eco5-gds
	mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/rld_top.status
	signoff run signoff/rld_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rld_top; \
		echo $$? > $(SIGNOFF_OUT)/rld_top.status

signoff-own: signoff-slice signoff-top
	rm -f $(SIGNOFF_OUT)/own-checks.status
	$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_OUT)/own-checks.status

signoff: signoff-slice signoff-top signoff-own
	@status=0; \
	for part in rld_slice rld_top own-checks; do \
		code=$$(cat $(SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
		echo "sign-off part $$part: exit $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function runs go two at a time, each on CI_JOBS cores, so that they keep to about 12 of the
# machine's 15 cores.
CI_JOBS ?= 6
test: lock
	$(MAKE) --no-print-directory -j2 --output-sync=target bench-slice bench-top SIGNOFF_JOBS=$(CI_JOBS)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory pytest
