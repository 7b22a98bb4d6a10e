# pdaf_top stages after detailed placement: clock trees, routing, final views.
# Included after flow.mk, whose hash rules decide reruns by content.

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BACKEND_ROOT := $(abspath $(BACKEND_DIR)/..)
BACKEND_BUILD ?= $(FLOW_BUILD)
BACKEND_THREADS ?= 8
BACKEND_TIMEOUT ?= 4h

BACKEND_SESSION = $(BACKEND_DIR)/stage.tcl $(FLOW_SDC) $(FLOW_VIEWS) $(IHP_TYP_LIB) $(SRAM_TYP_LIBS)
BACKEND_ENV = PDAF_SDC=$(FLOW_SDC) PLATFORM_DIR=$(IHP_PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  PDAF_OUT_DIR=$(BACKEND_BUILD)

# inputs of each stage, the previous stage's output among them
cts_inputs = $(BACKEND_BUILD)/7_detail_place.odb $(BACKEND_SESSION) $(BACKEND_DIR)/cts.tcl \
  $(BACKEND_DIR)/hold_shift.tcl
global_route_inputs = $(BACKEND_BUILD)/8_cts.odb $(BACKEND_SESSION) $(BACKEND_DIR)/global_route.tcl
route_inputs = $(BACKEND_BUILD)/9_global_route.odb $(BACKEND_SESSION) $(BACKEND_DIR)/route.tcl
eco_inputs = $(BACKEND_BUILD)/10_route.odb $(BACKEND_SESSION) $(BACKEND_DIR)/eco.tcl \
  $(BACKEND_DIR)/route_check.tcl $(BACKEND_DIR)/settings/eco.tcl \
  $(IHP_PLATFORM_DIR)/setRC.tcl $(IHP_PLATFORM_DIR)/rcx_patterns.rules
finish_inputs = $(BACKEND_BUILD)/11_eco.odb $(BACKEND_SESSION) $(BACKEND_DIR)/finish.tcl \
  $(BACKEND_DIR)/gds_pins.py

# Runs one stage script from the project's root with its log; a crash or a
# timeout fails the target.
define backend_stage
	@echo "backend: $(1)"
	@mkdir -p $(BACKEND_BUILD)/logs
	@cd $(BACKEND_ROOT) && env $(BACKEND_ENV) PDAF_IN_DB=$(2) $(3) timeout $(BACKEND_TIMEOUT) \
	  /usr/bin/time -f "$(1): %e s, %M kB" \
	  $(OPENROAD_EXE) -threads $(BACKEND_THREADS) -no_init -no_splash -exit $(BACKEND_DIR)/$(1).tcl \
	  > $(BACKEND_BUILD)/logs/$(1)$(4).log 2>&1 || { tail -n 40 $(BACKEND_BUILD)/logs/$(1)$(4).log; exit 1; }
	@tail -n 1 $(BACKEND_BUILD)/logs/$(1)$(4).log
endef

.PHONY: cts global-route route eco finish clock-report reset-clear

$(BACKEND_BUILD)/hash/cts: $(BACKEND_BUILD)/7_detail_place.odb
# The tree and func repair, then hold in shift mode in a session of its own
$(BACKEND_BUILD)/8_cts.odb: $(BACKEND_BUILD)/hash/cts
	$(call backend_stage,cts,$(BACKEND_BUILD)/7_detail_place.odb,PDAF_OUT_NAME=8_2_func.odb)
	$(call backend_stage,hold_shift,$(BACKEND_BUILD)/8_2_func.odb)

# Stops without a database short of detailed routing when timing is too far off.
$(BACKEND_BUILD)/hash/global_route: $(BACKEND_BUILD)/8_cts.odb
$(BACKEND_BUILD)/9_global_route.odb: $(BACKEND_BUILD)/hash/global_route
	$(call backend_stage,global_route,$(BACKEND_BUILD)/8_cts.odb)

$(BACKEND_BUILD)/hash/route: $(BACKEND_BUILD)/9_global_route.odb
$(BACKEND_BUILD)/10_route.odb: $(BACKEND_BUILD)/hash/route
	$(call backend_stage,route,$(BACKEND_BUILD)/9_global_route.odb)

# Extraction in a session of its own, then hold in shift and in capture and all
# repairs in func, one session a mode (an SDC is read once), each rerouting its
# own changes. A session writes no database when a net is left open, the router
# or the antenna check reports a violation, or a cell on a clock net changed.
$(BACKEND_BUILD)/hash/eco: $(BACKEND_BUILD)/10_route.odb
$(BACKEND_BUILD)/11_eco.odb: $(BACKEND_BUILD)/hash/eco
	$(call backend_stage,eco,$(BACKEND_BUILD)/10_route.odb,PDAF_ECO_STEP=extract,_extract)
	$(call backend_stage,eco,$(BACKEND_BUILD)/10_route.odb,PDAF_MODE=shift PDAF_OUT_NAME=10_1_shift.odb,_shift)
	$(call backend_stage,eco,$(BACKEND_BUILD)/10_1_shift.odb,PDAF_MODE=capture PDAF_OUT_NAME=10_2_capture.odb,_capture)
	$(call backend_stage,eco,$(BACKEND_BUILD)/10_2_capture.odb,PDAF_OUT_NAME=10_3_func.odb,_func)
	$(call backend_stage,eco,$(BACKEND_BUILD)/10_3_func.odb,PDAF_ECO_STEP=electrical PDAF_SPEF_NAME=10_3_func,_electrical)

$(BACKEND_BUILD)/hash/finish: $(BACKEND_BUILD)/11_eco.odb
$(BACKEND_BUILD)/6_final.odb: $(BACKEND_BUILD)/hash/finish
	$(call backend_stage,finish,$(BACKEND_BUILD)/11_eco.odb)

cts: $(BACKEND_BUILD)/8_cts.odb
global-route: $(BACKEND_BUILD)/9_global_route.odb
route: $(BACKEND_BUILD)/10_route.odb
eco: $(BACKEND_BUILD)/11_eco.odb
finish: $(BACKEND_BUILD)/6_final.odb

# Insertion and skew of the latest clock-tree database, or of CLOCK_ODB
CLOCK_ODB ?= $(lastword $(wildcard $(BACKEND_BUILD)/8_cts.odb $(BACKEND_BUILD)/10_route.odb $(BACKEND_BUILD)/11_eco.odb $(BACKEND_BUILD)/6_final.odb))
clock-report:
	@test -n "$(CLOCK_ODB)" -a -f "$(CLOCK_ODB)" || { echo "no clock-tree database"; exit 1; }
	@mkdir -p $(BACKEND_BUILD)/reports
	@cd $(BACKEND_ROOT) && env $(BACKEND_ENV) PDAF_DB=$(abspath $(CLOCK_ODB)) \
	  PDAF_SIGNOFF_SPEF_DIR=$(abspath $(SIGNOFF_SPEF_DIR)) \
	  PDAF_CLOCK_REPORT=$(BACKEND_BUILD)/reports/clock_$(basename $(notdir $(CLOCK_ODB))).rpt \
	  timeout 1h $(OPENROAD_EXE) -no_init -no_splash -exit $(BACKEND_ROOT)/scripts/clock_report.tcl

# Reset clear arcs on the final database, or on RESET_ODB
RESET_ODB ?= $(BACKEND_BUILD)/6_final.odb
reset-clear:
	@test -f "$(RESET_ODB)" || { echo "reset clear timing: no database $(RESET_ODB)"; exit 1; }
	@mkdir -p $(BACKEND_BUILD)/reports $(BACKEND_BUILD)/logs
	@cd $(BACKEND_ROOT) && env $(BACKEND_ENV) PDAF_DB=$(abspath $(RESET_ODB)) \
	  PDAF_SIGNOFF_SPEF_DIR=$(abspath $(SIGNOFF_SPEF_DIR)) \
	  PDAF_RESET_REPORT=$(BACKEND_BUILD)/reports/reset_clear.rpt \
	  timeout 1h $(OPENROAD_EXE) -threads $(BACKEND_THREADS) -no_init -no_splash -exit \
	  $(BACKEND_ROOT)/scripts/reset_clear_timing.tcl > $(BACKEND_BUILD)/logs/reset_clear.log 2>&1; \
	  status=$$?; grep -v "^\[" $(BACKEND_BUILD)/logs/reset_clear.log | tail -n 14; exit $$status
