# A metal-only change on the final database of build/flow. The change is a
# patch set on rtl/, tb/ and design.json (patch -p1 from the project's root),
# built into build/CHANGE_NAME:
#
#   make eco CHANGE_PATCHES="eco/rtl.patch eco/tb.patch" CHANGE_NAME=name
#
# Give every change target the same CHANGE_PATCHES and CHANGE_NAME: the stages'
# hashes cover the patches, so another set rebuilds the change. Sign-off of a
# change reads a configuration of its own, CHANGE_CONFIG: a copy of
# signoff/pdaf_top.toml with its design and [files] in build/CHANGE_NAME, a
# [frozen] table that starts from build/flow/6_final.odb and holds Via3 and
# every layer above it, and goals of no cell added, removed, moved or resized.
# Included after backend.mk and views.mk.

CHANGE_PATCHES ?=
CHANGE_NAME ?= change
CHANGE_CONFIG ?=
BASE_BUILD := $(BACKEND_BUILD)
CHANGE_DIR := $(FLOW_ROOT)/build/$(CHANGE_NAME)
CHANGE_SRC := $(CHANGE_DIR)/src
CHANGE_BUILD := $(CHANGE_DIR)/flow
CHANGE_OUT := build/signoff-$(CHANGE_NAME)
CHANGE_RTL = $(addprefix $(CHANGE_SRC)/rtl/,$(notdir $(FLOW_RTL)))
CHANGE_ORFS = $(CHANGE_DIR)/orfs/results/ihp-sg13g2/pdaf_top/base
change_patch_files = $(abspath $(CHANGE_PATCHES))

# Masks the change must leave as they are. The splice fails on wiring that
# reaches them, so they lie above change_route_layers of flow/settings/change.tcl.
CHANGE_HELD_LAYERS ?= Metal4 Metal5 TopMetal1 TopMetal2
CHANGE_WIRES = python3 $(FLOW_ROOT)/scripts/eco_wires.py
CHANGE_LEF = $(IHP_TECH_LEF)
CHANGE_ROUTE_ROUNDS := 3

# Ends of the changed paths, which set the spares' budget and which change
# timing judges: STA pin patterns, by default the D pin of each register that
# the compare step found changed. Write a name's $ as *, since make expands it.
CHANGE_PINS ?=

# The new nets' names start with the change's name, so a later change on this
# database can't take them for its own.
change_nets = eco_$(CHANGE_NAME)_*

.PHONY: change-src change-synth eco-views eco-views-check eco-image change-bench change-signoff-run \
  change-timing change-own-checks change-timing-signoff change-signoff

# patched copy of the RTL, the testbench and design.json
change_src_inputs = $(FLOW_RTL) $(wildcard $(FLOW_ROOT)/tb/*) $(FLOW_ROOT)/design.json $(change_patch_files)
$(CHANGE_DIR)/hash/src: flow-force
	@mkdir -p $(CHANGE_DIR)/hash
	$(call flow_hash,$(change_src_inputs))
$(CHANGE_DIR)/design.json: $(CHANGE_DIR)/hash/src
	@test -n "$(strip $(CHANGE_PATCHES))" || { echo "change: no CHANGE_PATCHES given"; exit 1; }
	@echo "change: patched copy"
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	@cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/design.json $(CHANGE_SRC)/
	@for patch in $(change_patch_files); do patch -s -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(CHANGE_SRC)/design.json build/$(CHANGE_NAME)/src/ $@
change-src: $(CHANGE_DIR)/design.json

# synthesis of the patched RTL with the flow's own script and settings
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

# changed paths' ends, written again only when they differ
$(CHANGE_DIR)/changed_pins.txt: $(CHANGE_DIR)/eco_patch.json flow-force
	@python3 -c 'import json, sys; \
	  pins = sys.argv[2:] or [name + "/D" for name in json.load(open(sys.argv[1]))["changed"]]; \
	  print("\n".join(pins))' $< $(foreach pin,$(CHANGE_PINS),'$(pin)') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The change on the database: spares mapped and connected, the changed
# connections routed in a scratch session with every other wire held, and the
# wires spliced back. Then the flow's finish stage into the change's folder.
change_inputs = $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final_slow.spef $(CHANGE_DIR)/eco_patch.json \
  $(CHANGE_DIR)/changed_pins.txt $(BACKEND_SESSION) $(BACKEND_DIR)/eco_change.tcl $(BACKEND_DIR)/eco_route.tcl \
  $(BACKEND_DIR)/eco_wires.tcl $(BACKEND_DIR)/route_check.tcl $(BACKEND_DIR)/settings/change.tcl \
  $(BACKEND_DIR)/change_route.sh $(FLOW_ROOT)/scripts/eco_map.py $(FLOW_ROOT)/scripts/eco_wires.py
$(CHANGE_DIR)/hash/change: $(CHANGE_DIR)/eco_patch.json $(CHANGE_DIR)/changed_pins.txt flow-force
	@mkdir -p $(CHANGE_BUILD)/hash
	$(call flow_hash,$(change_inputs))
# The stages write their logs and outputs into the change's folder. A sub-make
# on that folder (views, own checks) builds no database, so it leaves these
# rules out rather than override backend.mk's finish rule.
ifneq ($(abspath $(BACKEND_BUILD)),$(abspath $(CHANGE_BUILD)))
$(CHANGE_BUILD)/11_change.odb $(CHANGE_BUILD)/6_final.odb: private BACKEND_BUILD = $(CHANGE_BUILD)
$(CHANGE_BUILD)/11_change.odb: $(CHANGE_DIR)/hash/change
	@rm -rf $(CHANGE_BUILD)/change
	$(call backend_stage,eco_change,$(BASE_BUILD)/6_final.odb,PDAF_ECO_PATCH=$(CHANGE_DIR)/eco_patch.json \
	  PDAF_BASE_SPEF=$(BASE_BUILD)/6_final_slow.spef PDAF_CHANGE_PINS=$(CHANGE_DIR)/changed_pins.txt \
	  PDAF_CHANGE_NAME=$(CHANGE_NAME))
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

# Without a patch set, eco is backend.mk's repair stage alone.
ifneq ($(strip $(CHANGE_PATCHES)),)
eco: $(CHANGE_BUILD)/6_final.odb
endif
endif

# hand-off views of the changed design, by views.mk's own rules in the change's folder
eco-views: $(CHANGE_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views BACKEND_BUILD=$(CHANGE_BUILD) FLOW_BUILD=$(CHANGE_BUILD)

eco-views-check:
	@$(MAKE) --no-print-directory views-check BACKEND_BUILD=$(CHANGE_BUILD) FLOW_BUILD=$(CHANGE_BUILD)

# picture of the changed area, used spares and new nets highlighted
eco-image:
	@mkdir -p $(CHANGE_BUILD)/reports $(CHANGE_BUILD)/logs
	@cd $(FLOW_ROOT) && PDAF_DB=$(CHANGE_BUILD)/6_final.odb PDAF_IMAGE=$(CHANGE_BUILD)/reports/change.png \
	  PDAF_CHANGE_DIR=$(CHANGE_BUILD)/change \
	  QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD_EXE) -no_init -no_splash -exit $(BACKEND_DIR)/change_image.tcl \
	  > $(CHANGE_BUILD)/logs/change_image.log 2>&1 || { tail -n 20 $(CHANGE_BUILD)/logs/change_image.log; exit 1; }

# sign-off of the change
change_config = $(or $(CHANGE_CONFIG),$(error change: no CHANGE_CONFIG given))

change-bench: $(CHANGE_DIR)/design.json
	signoff run $(change_config) --only lock,design,bench,coverage,mutants --out $(CHANGE_OUT)-bench

change-signoff-run:
	signoff run $(change_config) --out $(CHANGE_OUT) $(SIGNOFF_FLAGS)

# changed paths before and after the change, on the flow's extraction
change-timing:
	scripts/change_timing.sh $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final_ \
	  $(CHANGE_BUILD)/6_final.odb $(CHANGE_BUILD)/6_final_ $(CHANGE_DIR)/changed_pins.txt '$(change_nets)' \
	  $(CHANGE_BUILD)/reports/change_timing.rst

# The own checks on the change's database, each in the change's folder; the
# four-state reset simulation takes the patched RTL.
CHANGE_OWN_CHECKS ?= occ-netlist-sim occ-timed-sim flow-check-floorplan flow-check-spares \
  clock-report reset-clear chain-sim views-check port-slack reset-sim change-timing
change-own-checks:
	@$(MAKE) -k --no-print-directory $(CHANGE_OWN_CHECKS) \
	  FLOW_BUILD=$(CHANGE_BUILD) BACKEND_BUILD=$(CHANGE_BUILD) BASE_BUILD=$(BASE_BUILD) \
	  SIGNOFF_SPEF_DIR=$(CHANGE_OUT)/parasitics \
	  CHAIN_DB=$(CHANGE_BUILD)/6_final.odb CHAIN_REPORT=$(BASE_BUILD)/reports/scan_chains.rpt \
	  CHECK_ODB=$(CHANGE_BUILD)/6_final.odb OCC_NETLIST_OUT=build/sim-own/occ-netlist-$(CHANGE_NAME) \
	  OCC_TIMED_OUT=build/sim-own/occ-timed-$(CHANGE_NAME) \
	  RESET_X_RTL="$(CHANGE_RTL)" RESET_X_OUT=build/sim-own/reset_x-$(CHANGE_NAME)

# The changed paths' slack on sign-off's own extraction of both databases,
# once make signoff and the change's sign-off run have written it
change_timing_dir = $(CHANGE_DIR)/timing-signoff
change-timing-signoff:
	@rm -rf $(change_timing_dir) && mkdir -p $(change_timing_dir)/before $(change_timing_dir)/after
	@for corner in slow fast; do \
	  ln -s $(FLOW_ROOT)/$(SIGNOFF_SPEF_DIR)/$$corner*.spef $(change_timing_dir)/before/$$corner.spef; \
	  ln -s $(FLOW_ROOT)/$(CHANGE_OUT)/parasitics/$$corner*.spef $(change_timing_dir)/after/$$corner.spef; \
	done
	scripts/change_timing.sh $(BASE_BUILD)/6_final.odb $(change_timing_dir)/before/ \
	  $(CHANGE_BUILD)/6_final.odb $(change_timing_dir)/after/ $(CHANGE_DIR)/changed_pins.txt '$(change_nets)' \
	  $(CHANGE_BUILD)/reports/change_timing_signoff.rst

# The change's sign-off run goes beside its own checks, then the changed paths
# on sign-off's extraction; the target fails if any of them fails.
change-signoff: change-bench eco-views
	@mkdir -p build; \
	$(MAKE) --no-print-directory change-signoff-run > $(CHANGE_OUT).log 2>&1 & run_job=$$!; \
	$(MAKE) -k --no-print-directory change-own-checks \
	  CHANGE_OWN_CHECKS="$(filter-out $(SIGNOFF_SPEF_CHECKS),$(CHANGE_OWN_CHECKS))"; own=$$?; \
	wait $$run_job; run=$$?; \
	$(MAKE) -k --no-print-directory change-own-checks CHANGE_OWN_CHECKS="$(SIGNOFF_SPEF_CHECKS)" || own=1; \
	$(MAKE) --no-print-directory change-timing-signoff; timing=$$?; \
	cat $(CHANGE_OUT).log; \
	echo "change own checks exit $$own, change signoff run exit $$run, change timing on sign-off's extraction exit $$timing" \
	  | tee build/own-checks-$(CHANGE_NAME).status; \
	[ $$own -eq 0 ] && [ $$run -eq 0 ] && [ $$timing -eq 0 ]
