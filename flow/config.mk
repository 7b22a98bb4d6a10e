# OpenROAD-flow-scripts configuration of pdaf_top, used for synthesis only
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/macros.mk

export DESIGN_NAME = pdaf_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/pdaf_top.sdc

# macros
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_TYP_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 1
# clk_core period from design.json, in ps
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'import json; print(round(1000 * next(c["period_ns"] for c in json.load(open("$(PROJECT_ROOT)/design.json"))["clocks"] if c["port"] == "clk_core")))')
export REMOVE_ABC_BUFFERS = 1
