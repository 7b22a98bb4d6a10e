# pdaf_top: verification, implementation and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/pdaf_top.toml
SIGNOFF_OUT := build/signoff
CHANGE_CONFIG := signoff/pdaf_top_saturate.toml
CHANGE_OUT := build/signoff-saturate

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/change.mk

.PHONY: help test ci model-test bench change-bench change-own-checks change-signoff-run change-timing-signoff occ-sim occ-netlist-sim occ-timed-sim reset-sim chain-sim early port-slack signoff signoff-run own-checks clean

help:
	@echo "make test        CI: model, bench and mutants, OCC and reset simulations, flow through global placement, early sign-off"
	@echo "make bench       signoff run --only lock,design,bench,coverage,mutants"
	@echo "make flow-place  synthesis to detailed placement (build/flow)"
	@echo "make finish      clock trees, routing, fill and GDS; make views for the hand-off views"
	@echo "make eco         release 1.3: the saturating counters as a metal-only change on release 1.1's final database (build/saturate)"
	@echo "make signoff     everything from RTL to GDS for releases 1.1 and 1.3, then signoff and the project's own checks on both"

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

# OCC cells and the clock cells behind them with the final database's delays
occ-timed-sim:
	scripts/sim_occ_timed.sh $(FLOW_BUILD)

reset-sim:
	scripts/sim_reset_x.sh

# A missing database fails here rather than starting a rebuild.
CHAIN_DB ?= $(FLOW_BUILD)/7_detail_place.odb
CHAIN_REPORT ?=
chain-sim:
	scripts/sim_chains.sh $(CHAIN_DB) $(CHAIN_REPORT)

# constraints and taps on the placed database
early: $(FLOW_BUILD)/5_1_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_1_spares.odb --out build/signoff-early

# the bench, coverage and mutants of the change, on the patched copy
change-bench: $(CHANGE_DIR)/design.json
	signoff run $(CHANGE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-saturate-bench

# the test command of CI
test ci: model-test bench change-bench occ-sim reset-sim flow-ci early

# sign-off of the whole design from a clean build
own-checks: occ-sim occ-netlist-sim occ-timed-sim reset-sim flow-check-floorplan flow-check-spares clock-report reset-clear chain-sim views-check port-slack

# worst slack of each port group per mode and corner, on the final database
port-slack:
	scripts/port_slack.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_ $(FLOW_BUILD)/reports/port_slack.rpt

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

change-signoff-run:
	signoff run $(CHANGE_CONFIG) --out $(CHANGE_OUT) $(SIGNOFF_FLAGS)

# The own checks on the change's database, each in the variant's folder; the
# four-state reset simulation takes the patched input unit.
change-own-checks:
	@$(MAKE) -k --no-print-directory occ-netlist-sim occ-timed-sim flow-check-floorplan flow-check-spares \
	  clock-report reset-clear chain-sim views-check port-slack \
	  FLOW_BUILD=$(CHANGE_BUILD) BACKEND_BUILD=$(CHANGE_BUILD) CHAIN_DB=$(CHANGE_BUILD)/6_final.odb \
	  CHAIN_REPORT=$(FLOW_BUILD)/reports/scan_chains.rpt \
	  CHECK_ODB=$(CHANGE_BUILD)/6_final.odb OCC_NETLIST_OUT=build/sim-own/occ-netlist-$(CHANGE_NAME) \
	  OCC_TIMED_OUT=build/sim-own/occ-timed-$(CHANGE_NAME); status=$$?; \
	RESET_X_OUT=build/sim-own/reset_x-$(CHANGE_NAME) scripts/sim_reset_x.sh $(CHANGE_SRC)/rtl/pdaf_input.sv || status=1; \
	scripts/change_timing.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_ \
	  $(CHANGE_BUILD)/6_final.odb $(CHANGE_BUILD)/6_final_ $(CHANGE_BUILD)/reports/change_timing.rst || status=1; \
	exit $$status

# The changed paths' slack on sign-off's own extraction of both databases,
# once both runs have written it
change-timing-signoff:
	@rm -rf build/change-timing && mkdir -p build/change-timing/before build/change-timing/after
	@for corner in slow fast; do \
	  ln -s $(ROOT)/$(SIGNOFF_OUT)/parasitics/$$corner*.spef build/change-timing/before/$$corner.spef; \
	  ln -s $(ROOT)/$(CHANGE_OUT)/parasitics/$$corner*.spef build/change-timing/after/$$corner.spef; \
	done
	scripts/change_timing.sh $(FLOW_BUILD)/6_final.odb build/change-timing/before/ \
	  $(CHANGE_BUILD)/6_final.odb build/change-timing/after/ $(CHANGE_BUILD)/reports/change_timing_signoff.rst

# Releases 1.1 and 1.3: every own check and both sign-off runs run; the target
# fails if any of them fails. build/own-checks.status keeps the exit statuses.
# The two sign-off runs go side by side with the own checks, each with its log.
signoff: model-test bench finish views eco eco-views
	@mkdir -p build; \
	$(MAKE) --no-print-directory signoff-run > build/signoff-run.log 2>&1 & run_job=$$!; \
	$(MAKE) --no-print-directory change-signoff-run > build/change-signoff-run.log 2>&1 & change_job=$$!; \
	$(MAKE) -k --no-print-directory own-checks CHAIN_DB=$(FLOW_BUILD)/6_final.odb CHECK_ODB=$(FLOW_BUILD)/6_final.odb; own=$$?; \
	$(MAKE) -k --no-print-directory change-own-checks; change_own=$$?; \
	echo "own checks exit $$own, change own checks exit $$change_own" > build/own-checks.status; \
	wait $$run_job; run=$$?; wait $$change_job; change_run=$$?; \
	$(MAKE) --no-print-directory change-timing-signoff; change_timing=$$?; \
	echo "own checks exit $$own, change own checks exit $$change_own, change timing on sign-off's extraction exit $$change_timing" > build/own-checks.status; \
	cat build/signoff-run.log build/change-signoff-run.log; \
	echo "own checks exit $$own, signoff run exit $$run; change own checks exit $$change_own, change signoff run exit $$change_run, change timing on sign-off's extraction exit $$change_timing"; \
	[ $$own -eq 0 ] && [ $$run -eq 0 ] && [ $$change_own -eq 0 ] && [ $$change_run -eq 0 ] && [ $$change_timing -eq 0 ]

clean:
	rm -rf build/*
