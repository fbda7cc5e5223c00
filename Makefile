# Lourmarin-DDM build and check targets
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
FFT_POINTS ?= 128

.PHONY: all test ci cases bench signoff clean

all: place

# test inputs and expected frames from the reference model
cases:
	$(PYTHON) model/generate_cases.py

# lock, design and bench on the RTL, as CI runs them
bench:
	signoff run signoff/ddm.toml --only lock,design,bench

# the test command of the README: function checks, the same on the patched copy of release
# 1.2, the flow through placement, the early sign-off run on the placed database, and the
# floorplan rules
test: ci

ci:
	signoff run signoff/ddm.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) eco1-src
	signoff run signoff/ddm_eco1.toml --only lock,design,bench --out build/signoff/ci-eco1
	$(MAKE) ci-flow THREADS=$(THREADS)
	signoff run signoff/ddm.toml --early build/flow/3_place.odb --out build/signoff/ci-early
	$(MAKE) check-floorplan-selftest

# every result from a clean checkout to GDS and the views, release 1.1's layout and
# then the ECO of release 1.2 on it, the project's own checks on each layout, then the
# whole sign-off run of each; a failed own check does not stop the sign-off runs, and any
# failure fails the target. SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
signoff: flow eco1-flow
	@status=0; \
	$(MAKE) -k check-floorplan check-scan check-xstate check-gating power checks-selftest check-floorplan-selftest || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	signoff run signoff/ddm.toml --out build/signoff/ddm $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ddm_eco1.toml --out build/signoff/ddm_eco1 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

-include flow/Makefile
-include flow/backend.mk
-include checks.mk
include eco.mk
include ddm256.mk
include handoff.mk
include reports.mk

clean:
	rm -rf build/flow build/signoff
