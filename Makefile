# pdaf_top: verification, implementation and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/pdaf_top.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
# own checks that read sign-off's extraction in SIGNOFF_SPEF_DIR
SIGNOFF_SPEF_CHECKS := occ-timed-sim clock-report reset-clear

include flow/flow.mk
include flow/backend.mk
include flow/views.mk

.PHONY: help test ci model-test unit-test bench occ-sim occ-netlist-sim occ-timed-sim reset-sim chain-sim early port-slack timing-classes signoff signoff-run own-checks clean

help:
	@echo "make test           CI: model, unit cases, bench and mutants, OCC and reset simulations, flow through detailed placement, early sign-off"
	@echo "make bench          signoff run --only lock,design,bench,coverage,mutants"
	@echo "make flow-place     synthesis to detailed placement (build/flow)"
	@echo "make finish         clock trees, routing, fill and GDS; make views for the hand-off views"
	@echo "make signoff        everything from RTL to GDS and views, then signoff and the project's own checks"

# function
model-test:
	python3 -m unittest tests.test_model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

occ-sim:
	scripts/sim_occ.sh

OCC_NETLIST ?= $(FLOW_BUILD)/6_final.v
occ-netlist-sim:
	scripts/sim_occ_netlist.sh $(OCC_NETLIST)

# OCC cells and the clock cells behind them with the final database's delays,
# on sign-off's extraction
occ-timed-sim:
	scripts/sim_occ_timed.sh $(FLOW_BUILD) $(SIGNOFF_SPEF_DIR)

# RESET_X_RTL: files that replace the RTL files of the same name
RESET_X_RTL ?=
reset-sim:
	scripts/sim_reset_x.sh $(RESET_X_RTL)

# A missing database fails here rather than starting a rebuild.
CHAIN_DB ?= $(FLOW_BUILD)/7_detail_place.odb
CHAIN_REPORT ?=
chain-sim:
	scripts/sim_chains.sh $(CHAIN_DB) $(CHAIN_REPORT)

# constraints and taps on the placed database
early: $(FLOW_BUILD)/5_1_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_1_spares.odb --out build/signoff-early

# the clock figures' cross-check on small made-up cases
unit-test:
	python3 -m unittest tests.test_clock_figures

# the test command of CI
test ci: model-test unit-test bench occ-sim reset-sim flow-ci early

# sign-off of the whole design from a clean build
OWN_CHECKS := occ-sim occ-netlist-sim occ-timed-sim reset-sim flow-check-floorplan flow-check-spares clock-report reset-clear chain-sim views-check port-slack
own-checks: $(OWN_CHECKS)

# near-critical paths of the final database by launch and capture unit, on
# sign-off's extraction (TIMING_CLASS_BOUNDS: setup and hold slack bounds)
TIMING_CLASS_BOUNDS ?= 0.35 0.1
timing-classes:
	scripts/timing_classes.sh $(FLOW_BUILD)/6_final.odb $(SIGNOFF_SPEF_DIR) build/timing-classes $(TIMING_CLASS_BOUNDS)

# worst slack of each port group per mode and corner, on the final database
port-slack:
	scripts/port_slack.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_ $(FLOW_BUILD)/reports/port_slack.rpt

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The sign-off run goes beside the own checks, and both run to the end; the
# checks that read sign-off's extraction wait for the run. The target fails if
# either fails. build/own-checks.status keeps the exit statuses.
signoff: model-test bench finish views
	@mkdir -p build; \
	$(MAKE) --no-print-directory signoff-run > build/signoff-run.log 2>&1 & run_job=$$!; \
	$(MAKE) -k --no-print-directory $(filter-out $(SIGNOFF_SPEF_CHECKS),$(OWN_CHECKS)) \
	  CHAIN_DB=$(FLOW_BUILD)/6_final.odb CHECK_ODB=$(FLOW_BUILD)/6_final.odb; own=$$?; \
	echo "own checks exit $$own" > build/own-checks.status; \
	wait $$run_job; run=$$?; \
	$(MAKE) -k --no-print-directory $(SIGNOFF_SPEF_CHECKS) || own=1; \
	echo "own checks exit $$own, signoff run exit $$run" > build/own-checks.status; \
	cat build/signoff-run.log; \
	echo "own checks exit $$own, signoff run exit $$run"; \
	[ $$own -eq 0 ] && [ $$run -eq 0 ]

clean:
	rm -rf build/*
