# Inlet-RA build and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/inlet_ra.toml
THREADS ?= 8

.PHONY: all test bench signoff signoff-early xcheck own-checks clean

all: test

include flow/flow.mk
-include scripts/scripts.mk

# Run the checks that every landing must pass
test:
	@echo "== sign-off: lock, design, bench, coverage, mutants"
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	@echo "== flow through global placement"
	$(MAKE) ci-flow
	@echo "== floorplan and scan targets"
	$(MAKE) check-floorplan
	@echo "== sign-off early checks on the placed database"
	signoff run $(CONFIG) --early build/flow/3_place.odb
	@echo "== four-state reset simulation"
	$(MAKE) xcheck
	@echo "== register crossings under a skewed reset"
	$(MAKE) reset-skew

bench:
	signoff run $(CONFIG) --only lock,design,bench

signoff-early:
	signoff run $(CONFIG) --early build/flow/3_place.odb

# Four-state reset simulation
xcheck:
	bash scripts/xcheck.sh

# The project's own checks beside the sign-off command
own-checks: xcheck reset-skew check-floorplan scan-shift idle-power clock-report reset-window groute-gate

# Rebuild every stage from a clean checkout and run the full sign-off
# A failing sign-off still runs the own checks, and the target then fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

signoff: finish views build/flow/views/inlet_ra_tt_025C_1v80.spef check-power-sources
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks CHECK_ODB=build/flow/6_final.odb CLOCK_SPEF_DIR=build/flow/views \
		POWER_SPEF=build/flow/views/inlet_ra_tt_025C_1v80.spef || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
