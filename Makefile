# Kyushu-RLD build and checks. Results go to build/, which is never committed.

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_JOBS ?= 8

.PHONY: all test lock bench-slice bench-top xcheck pytest early cases signoff

all: test

# FLOW STAGES AND OWN CHECKS
include flow/flow.mk
-include scripts/scan.mk
-include scripts/timing.mk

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

# CONTINUOUS INTEGRATION
test: lock bench-slice bench-top ci-flow pytest
