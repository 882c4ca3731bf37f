# Kyushu-RLD build and checks. Results go to build/, which is never committed.

SHELL := /bin/bash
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
	python3 -m pytest -q tests

# SIGN-OFF
# Both levels from their RTL to GDS, the top through its timing ECO, the sign-off command on each, and
# the project's own checks on the final databases. Every part runs to its end, and the target fails if
# any part fails.
SIGNOFF_OUT := build/signoff
signoff: slice-backend top-eco-gds
	status=0; \
	signoff run signoff/rld_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rld_slice || status=1; \
	signoff run signoff/rld_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rld_top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
test: lock bench-slice bench-top ci-flow pytest
