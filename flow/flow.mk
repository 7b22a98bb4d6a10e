# pdaf_top implementation flow: synthesis in OpenROAD-flow-scripts, then our own
# OpenROAD stages. A stage reruns only when the content of one of its inputs changes.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/macros.mk

FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_SDC ?= $(FLOW_ROOT)/constraints/pdaf_top.sdc
FLOW_THREADS ?= 4
FLOW_TIMEOUT ?= 4h
FLOW_MODES ?= func shift capture
OPENROAD_EXE ?= openroad

FLOW_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_VIEWS = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(SRAM_LEFS) \
             $(IHP_SLOW_LIB) $(IHP_FAST_LIB) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
FLOW_SESSION = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings/session.tcl $(FLOW_SDC) $(FLOW_VIEWS)

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/pdaf_top/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
  SDC_FILE=$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS)

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) \
  PLATFORM_DIR=$(IHP_PLATFORM_DIR) TECH_LEF=$(IHP_TECH_LEF) CELL_LEF=$(IHP_CELL_LEF) \
  SRAM_LEFS="$(SRAM_LEFS)" \
  SLOW_LIB_FILES="$(IHP_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
  FAST_LIB_FILES="$(IHP_FAST_LIB) $(SRAM_FAST_LIBS)"

# inputs of each stage, the previous stage's output among them
synth_inputs = $(FLOW_RTL) $(FLOW_DIR)/config.mk $(FLOW_DIR)/macros.mk \
  $(FLOW_DIR)/synth_keep.tcl $(IHP_TYP_LIB) $(SRAM_TYP_LIBS)
floorplan_inputs = $(FLOW_BUILD)/1_synth.v $(FLOW_SESSION) \
  $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/floorplan.tcl
scan_inputs = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SESSION) $(FLOW_DIR)/scan.tcl
pdn_inputs = $(FLOW_BUILD)/3_scan.odb $(FLOW_SESSION) \
  $(FLOW_DIR)/settings/pdn.tcl $(FLOW_DIR)/pdn.tcl
global_place_inputs = $(FLOW_BUILD)/4_pdn.odb $(FLOW_SESSION) \
  $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/settings/scan.tcl \
  $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl
spares_inputs = $(FLOW_BUILD)/5_global_place.odb $(FLOW_SESSION) \
  $(FLOW_DIR)/settings/spares.tcl $(FLOW_DIR)/spare_regions.tcl $(FLOW_DIR)/spares.tcl
resize_inputs = $(FLOW_BUILD)/5_1_spares.odb $(FLOW_SESSION) \
  $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/settings/reset_tree.tcl \
  $(FLOW_DIR)/reset_tree.tcl $(FLOW_DIR)/resize.tcl
detail_place_inputs = $(FLOW_BUILD)/6_resize.odb $(FLOW_SESSION) \
  $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/detail_place.tcl

# The hash file is rewritten only when the digests differ, so its date moves
# with the content of the inputs and never with their dates.
define flow_hash
	@mkdir -p $(FLOW_BUILD)/hash $(FLOW_BUILD)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one OpenROAD stage with its log, and fails on a crash or a timeout.
define flow_stage
	@echo "flow: $(1)"
	@cd $(FLOW_BUILD) && env $(FLOW_ENV) timeout $(FLOW_TIMEOUT) /usr/bin/time -f "$(1): %e s, %M kB" \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(FLOW_DIR)/$(1).tcl \
	  > logs/$(1).log 2>&1 || { tail -n 40 logs/$(1).log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/$(1).log
endef

.PHONY: flow-synth flow-floorplan flow-scan flow-pdn flow-global-place flow-spares flow-resize \
  flow-place flow-ci flow-ci-check flow-check-floorplan flow-check-spares flow-image flow-clean flow-force

$(FLOW_BUILD)/hash/%: flow-force
	$(call flow_hash,$($*_inputs))

# synthesis
$(FLOW_BUILD)/hash/synth: flow-force
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/hash/synth
	@echo "flow: synth"
	@$(ORFS_MAKE) clean_synth > /dev/null
	@TMPDIR=/tmp timeout $(FLOW_TIMEOUT) /usr/bin/time -f "synth: %e s, %M kB" \
	  $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/1_synth.log
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(FLOW_BUILD)/reports
	@cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/pdaf_top/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# OpenROAD stages
$(FLOW_BUILD)/hash/floorplan: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/hash/floorplan
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/hash/scan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/hash/scan
	$(call flow_stage,scan)

$(FLOW_BUILD)/hash/pdn: $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/hash/pdn
	$(call flow_stage,pdn)

$(FLOW_BUILD)/hash/global_place: $(FLOW_BUILD)/4_pdn.odb
$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/hash/global_place
	$(call flow_stage,global_place)

$(FLOW_BUILD)/hash/spares: $(FLOW_BUILD)/5_global_place.odb
$(FLOW_BUILD)/5_1_spares.odb: $(FLOW_BUILD)/hash/spares
	$(call flow_stage,spares)

$(FLOW_BUILD)/hash/resize: $(FLOW_BUILD)/5_1_spares.odb
$(FLOW_BUILD)/6_resize.odb: $(FLOW_BUILD)/hash/resize
	$(call flow_stage,resize)

$(FLOW_BUILD)/hash/detail_place: $(FLOW_BUILD)/6_resize.odb
$(FLOW_BUILD)/7_detail_place.odb: $(FLOW_BUILD)/hash/detail_place
	$(call flow_stage,detail_place)

flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-scan: $(FLOW_BUILD)/3_scan.odb
flow-pdn: $(FLOW_BUILD)/4_pdn.odb
flow-global-place: $(FLOW_BUILD)/5_global_place.odb
flow-spares: $(FLOW_BUILD)/5_1_spares.odb
flow-resize: $(FLOW_BUILD)/6_resize.odb
flow-place: $(FLOW_BUILD)/7_detail_place.odb

# CI: through the spares and detailed placement, then the guard in every mode and
# the floorplan check on the global placement, and the spares check on the first
# legal placement. Global placement may leave a cell over a macro (a buffer at
# (392.5, 639.9) um inside u_rowbuf_l in the first build of release 3.1, 259 um
# from a group), where no cell can stay.
flow-ci: $(FLOW_BUILD)/7_detail_place.odb
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk flow-ci-check flow-check-floorplan \
	  CHECK_ODB=$(FLOW_BUILD)/5_global_place.odb
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk flow-check-spares \
	  CHECK_ODB=$(FLOW_BUILD)/7_detail_place.odb

# the guard alone, on the global placement as it stands
flow-ci-check:
	@test -f $(FLOW_BUILD)/5_global_place.odb || { echo "no global placement to check"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs
	@for mode in $(FLOW_MODES); do \
	  cd $(FLOW_BUILD) && env $(FLOW_ENV) CHECK_MODE=$$mode timeout 30m \
	    $(OPENROAD_EXE) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(FLOW_DIR)/ci_check.tcl \
	    > logs/ci_check_$$mode.log 2>&1; status=$$?; grep -v "^\[" logs/ci_check_$$mode.log | tail -n 12; \
	  grep -q "^CI CHECK PASSED" logs/ci_check_$$mode.log && [ $$status -eq 0 ] || exit 1; \
	done

# floorplan and scan targets on the latest placed database, or on CHECK_ODB
CHECK_ODB ?= $(lastword $(wildcard $(FLOW_BUILD)/5_global_place.odb $(FLOW_BUILD)/7_detail_place.odb))
flow-check-floorplan:
	@test -n "$(CHECK_ODB)" -a -f "$(CHECK_ODB)" || { echo "no placed database to check"; exit 1; }
	@cd $(FLOW_BUILD) && env $(FLOW_ENV) CHECK_ODB=$(abspath $(CHECK_ODB)) timeout 30m \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl > logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -v "^\[" logs/check_floorplan.log | tail -n 40; \
	  grep -q "^FLOORPLAN CHECK PASSED" logs/check_floorplan.log && [ $$status -eq 0 ]

# spare groups on the latest database with spares, or on CHECK_ODB
SPARES_ODB ?= $(CHECK_ODB)
flow-check-spares:
	@test -n "$(SPARES_ODB)" -a -f "$(SPARES_ODB)" || { echo "no database to check for spares"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@cd $(FLOW_ROOT) && CHECK_ODB=$(abspath $(SPARES_ODB)) PDAF_SPARES_MUTATE=$(SPARES_MUTATE) timeout 30m \
	  $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_spares.tcl > $(FLOW_BUILD)/logs/check_spares.log 2>&1; \
	  status=$$?; grep -v "^\[" $(FLOW_BUILD)/logs/check_spares.log | tee $(FLOW_BUILD)/reports/spares.rpt | tail -n 16; \
	  grep -q "^SPARES CHECK PASSED" $(FLOW_BUILD)/logs/check_spares.log && [ $$status -eq 0 ]

# layout picture of the placed design
flow-image: $(FLOW_BUILD)/7_detail_place.odb
	@cd $(FLOW_BUILD) && env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen timeout 10m \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/image.tcl > logs/image.log 2>&1 \
	  || { tail -n 20 logs/image.log; exit 1; }

flow-clean:
	rm -rf $(FLOW_BUILD)

flow-force:
