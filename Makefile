# Amla-RRE build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/amla_rre.toml
BUILD := build

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

.PHONY: help ci ci-function ci-layout model-test cases cases-check function early floorplan-check floorplan-check-early signoff

help:
	@echo "make ci          what CI runs: model tests, cases, bench, mutants and coverage, flow through global placement, early sign-off, floorplan rules, global-placement checks"
	@echo "make function    signoff lock, design, bench, mutants and coverage on the RTL"
	@echo "make place       synthesis, floorplan and placement (build/flow)"
	@echo "make signoff     the whole sign-off run, then the own checks and the hand-off views"
	@echo "make handoff     GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, pin and clock tables in build/handoff"
	@echo "make handoff-check-demo  each hand-off check failing on a bad input"
	@echo "make own-checks  scan shift, reset, hold buffers, SLVT, utilization and clock tree checks"
	@echo "make own-checks-demo     each own check failing on a bad input"
	@echo "make global-place-check  constraints, macros and supplies on the global-placement database"

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases --num-bins $$(cat tests/cases/num_bins.txt)

# The committed cases must be what the model gives today
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases --num-bins $$(cat tests/cases/num_bins.txt)
	diff -r -q tests/cases $(BUILD)/cases

# Sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/function

# CI judges the database from global placement, with the chains stitched
early: $(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) -j 4 --out $(BUILD)/signoff/early

# The keep-out rules need a legal placement: the flow's placed database
# (make signoff), and the global placement made legal without the placement
# stage's repair (CI)
floorplan-check: $(PLACED_ODB)
	$(PYTHON_EXE) flow/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk --pins flow/pin_order.cfg \
	  --core-size $(FROZEN_CORE)

floorplan-check-early: $(CI_LEGAL_STAMP)
	$(PYTHON_EXE) flow/check_floorplan.py --odb $(CI_LEGAL_ODB) --config flow/config.mk --pins flow/pin_order.cfg \
	  --core-size $(FROZEN_CORE)

# The function checks run beside the flow through global placement, each
# with its thread count pinned (4 and 8).
ci: model-test cases-check views
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory function

ci-layout:
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check-early
	$(MAKE) --no-print-directory global-place-check

# The whole flow first; the own checks and the views follow even when the
# command fails, and any failing fails
signoff: $(NAMED_STAMP)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/amla_rre || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
