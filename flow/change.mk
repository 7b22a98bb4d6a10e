# Release 1.3: the saturating input counters as a metal-only change on release
# 1.1's final database. Included after backend.mk and views.mk, whose rules
# build release 1.1.

BASE_BUILD := $(BACKEND_BUILD)
CHANGE_NAME := saturate
CHANGE_DIR := $(FLOW_ROOT)/build/$(CHANGE_NAME)
CHANGE_SRC := $(CHANGE_DIR)/src
CHANGE_BUILD := $(CHANGE_DIR)/flow
CHANGE_PATCHES := $(FLOW_ROOT)/eco/rtl.patch $(FLOW_ROOT)/eco/tb.patch $(FLOW_ROOT)/eco/design.patch
CHANGE_RTL = $(addprefix $(CHANGE_SRC)/rtl/,$(notdir $(FLOW_RTL)))
CHANGE_ORFS = $(CHANGE_DIR)/orfs/results/ihp-sg13g2/pdaf_top/base

# Masks the change must leave as they are
CHANGE_HELD_LAYERS := Metal4 Metal5 TopMetal1 TopMetal2
CHANGE_WIRES = python3 $(FLOW_ROOT)/scripts/eco_wires.py
CHANGE_LEF = $(IHP_TECH_LEF)
CHANGE_ROUTE_ROUNDS := 3

.PHONY: change-src change-synth eco-views eco-views-check eco-image

# patched copy of the RTL, the testbench and design.json
change_src_inputs = $(FLOW_RTL) $(wildcard $(FLOW_ROOT)/tb/*) $(FLOW_ROOT)/design.json $(CHANGE_PATCHES)
$(CHANGE_DIR)/hash/src: flow-force
	@mkdir -p $(CHANGE_DIR)/hash
	$(call flow_hash,$(change_src_inputs))
$(CHANGE_DIR)/design.json: $(CHANGE_DIR)/hash/src
	@echo "change: patched copy"
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	@cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/design.json $(CHANGE_SRC)/
	@for patch in $(CHANGE_PATCHES); do patch -s -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(CHANGE_SRC)/design.json build/$(CHANGE_NAME)/src/ $@
change-src: $(CHANGE_DIR)/design.json

# synthesis of the patched RTL with release 1.1's own script and settings
change_synth_inputs = $(CHANGE_DIR)/design.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/macros.mk \
  $(FLOW_DIR)/synth_keep.tcl $(IHP_TYP_LIB) $(SRAM_TYP_LIBS)
$(CHANGE_DIR)/hash/synth: $(CHANGE_DIR)/design.json flow-force
	$(call flow_hash,$(change_synth_inputs) $(CHANGE_RTL))
$(CHANGE_DIR)/1_synth.v: $(CHANGE_DIR)/hash/synth
	@echo "change: synth"
	@mkdir -p $(CHANGE_DIR)/logs
	@$(ORFS_MAKE) WORK_HOME=$(CHANGE_DIR)/orfs clean_synth > /dev/null
	@TMPDIR=/tmp timeout $(FLOW_TIMEOUT) /usr/bin/time -f "synth: %e s, %M kB" \
	  $(ORFS_MAKE) WORK_HOME=$(CHANGE_DIR)/orfs VERILOG_FILES="$(CHANGE_RTL)" \
	  $(CHANGE_ORFS)/1_2_yosys.v > $(CHANGE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(CHANGE_DIR)/logs/1_synth.log; exit 1; }
	@tail -n 1 $(CHANGE_DIR)/logs/1_synth.log
	@cp $(CHANGE_ORFS)/1_2_yosys.v $@
change-synth: $(CHANGE_DIR)/1_synth.v

# the changed registers and the patch, from the base's final netlist
change_patch_inputs = $(BASE_BUILD)/6_final.v $(CHANGE_DIR)/1_synth.v $(FLOW_ROOT)/scripts/eco_compare.py \
  $(IHP_TYP_LIB) $(SRAM_TYP_LIBS)
$(CHANGE_DIR)/hash/patch: $(CHANGE_DIR)/1_synth.v $(BASE_BUILD)/6_final.odb flow-force
	$(call flow_hash,$(change_patch_inputs))
$(CHANGE_DIR)/eco_patch.json: $(CHANGE_DIR)/hash/patch
	@echo "change: compare"
	@timeout 1h python3 $(FLOW_ROOT)/scripts/eco_compare.py --base $(BASE_BUILD)/6_final.v \
	  --patched $(CHANGE_DIR)/1_synth.v --liberty $(IHP_TYP_LIB) $(SRAM_TYP_LIBS) \
	  --hold test_se=0 --skip-ports test_so --out $@ > $(CHANGE_DIR)/logs/compare.log 2>&1 \
	  || { grep -v "^  reg" $(CHANGE_DIR)/logs/compare.log | tail -n 20; exit 1; }
	@tail -n 1 $(CHANGE_DIR)/logs/compare.log

# The change on the database: spares mapped and connected, the changed
# connections routed in a scratch session with every other wire held, and the
# wires spliced back. Then release 1.1's finish stage into the variant's folder.
change_inputs = $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final_slow.spef $(CHANGE_DIR)/eco_patch.json \
  $(BACKEND_SESSION) $(BACKEND_DIR)/eco_change.tcl $(BACKEND_DIR)/eco_route.tcl $(BACKEND_DIR)/eco_wires.tcl \
  $(BACKEND_DIR)/route_check.tcl $(BACKEND_DIR)/settings/change.tcl $(BACKEND_DIR)/change_route.sh \
  $(FLOW_ROOT)/scripts/eco_map.py $(FLOW_ROOT)/scripts/eco_wires.py
$(CHANGE_DIR)/hash/change: $(CHANGE_DIR)/eco_patch.json flow-force
	@mkdir -p $(CHANGE_BUILD)/hash
	$(call flow_hash,$(change_inputs))
# The stages write their logs and outputs into the variant's folder. A sub-make
# on the variant's folder (views, own checks) builds no database, so it leaves
# these rules out rather than override backend.mk's finish rule.
ifneq ($(abspath $(BACKEND_BUILD)),$(abspath $(CHANGE_BUILD)))
$(CHANGE_BUILD)/11_change.odb $(CHANGE_BUILD)/6_final.odb: private BACKEND_BUILD = $(CHANGE_BUILD)
$(CHANGE_BUILD)/11_change.odb: $(CHANGE_DIR)/hash/change
	@rm -rf $(CHANGE_BUILD)/change
	$(call backend_stage,eco_change,$(BASE_BUILD)/6_final.odb,PDAF_ECO_PATCH=$(CHANGE_DIR)/eco_patch.json \
	  PDAF_BASE_SPEF=$(BASE_BUILD)/6_final_slow.spef)
	@$(CHANGE_WIRES) prune --def-in $(CHANGE_BUILD)/change/edit.def --def-out $(CHANGE_BUILD)/change/scratch.def \
	  --lef $(CHANGE_LEF) --connections $(CHANGE_BUILD)/change/connections.tsv \
	  --pin-shapes $(CHANGE_BUILD)/change/pin_shapes.tsv --held $(CHANGE_HELD_LAYERS) \
	  --out-dir $(CHANGE_BUILD)/change > $(CHANGE_BUILD)/logs/eco_prune.log 2>&1 \
	  || { cat $(CHANGE_BUILD)/logs/eco_prune.log; exit 1; }
	@tail -n 1 $(CHANGE_BUILD)/logs/eco_prune.log
	@cd $(BACKEND_ROOT) && env $(BACKEND_ENV) BACKEND_TIMEOUT=$(BACKEND_TIMEOUT) OPENROAD_EXE=$(OPENROAD_EXE) \
	  BACKEND_THREADS=$(BACKEND_THREADS) BACKEND_DIR=$(BACKEND_DIR) FLOW_ROOT=$(FLOW_ROOT) TECH_LEF=$(CHANGE_LEF) \
	  $(BACKEND_DIR)/change_route.sh $(CHANGE_BUILD) $(CHANGE_ROUTE_ROUNDS) $(CHANGE_HELD_LAYERS)

change_finish_inputs = $(CHANGE_BUILD)/11_change.odb $(BACKEND_SESSION) $(BACKEND_DIR)/finish.tcl \
  $(BACKEND_DIR)/gds_pins.py
$(CHANGE_BUILD)/hash/finish: $(CHANGE_BUILD)/11_change.odb flow-force
	@mkdir -p $(CHANGE_BUILD)/hash
	$(call flow_hash,$(change_finish_inputs))
$(CHANGE_BUILD)/6_final.odb: $(CHANGE_BUILD)/hash/finish
	$(call backend_stage,finish,$(CHANGE_BUILD)/11_change.odb)

eco: $(CHANGE_BUILD)/6_final.odb
endif

# hand-off views of the changed design, by views.mk's own rules in the variant's folder
eco-views: eco
	@$(MAKE) --no-print-directory views BACKEND_BUILD=$(CHANGE_BUILD) FLOW_BUILD=$(CHANGE_BUILD)

eco-views-check:
	@$(MAKE) --no-print-directory views-check BACKEND_BUILD=$(CHANGE_BUILD) FLOW_BUILD=$(CHANGE_BUILD)

# picture of the changed area, used spares and new cells highlighted
eco-image:
	@mkdir -p $(CHANGE_BUILD)/reports $(CHANGE_BUILD)/logs
	@cd $(FLOW_ROOT) && PDAF_DB=$(CHANGE_BUILD)/6_final.odb PDAF_IMAGE=$(CHANGE_BUILD)/reports/change.png \
	  PDAF_CHANGE_DIR=$(CHANGE_BUILD)/change \
	  QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD_EXE) -no_init -no_splash -exit $(BACKEND_DIR)/change_image.tcl \
	  > $(CHANGE_BUILD)/logs/change_image.log 2>&1 || { tail -n 20 $(CHANGE_BUILD)/logs/change_image.log; exit 1; }
