# Inlet-RA build and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/inlet_ra.toml
THREADS ?= 8

.PHONY: all test bench signoff signoff-early clean help

all: test

include flow/flow.mk

# Run the checks that every landing must pass
test:
	@echo "== sign-off: lock, design, bench, mutants"
	signoff run $(CONFIG) --only lock,design,bench,mutants
	@echo "== flow through global placement"
	$(MAKE) ci-flow
	@echo "== floorplan and scan targets"
	$(MAKE) check-floorplan
	@echo "== sign-off early checks on the placed database"
	signoff run $(CONFIG) --early build/flow/3_place.odb

bench:
	signoff run $(CONFIG) --only lock,design,bench

signoff-early:
	signoff run $(CONFIG) --early build/flow/3_place.odb

# Rebuild every stage from a clean checkout and run the full sign-off
signoff: finish
	signoff run $(CONFIG)

clean:
	rm -rf build/flow build/signoff
