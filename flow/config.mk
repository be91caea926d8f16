# rhc on IHP SG13G2: ORFS settings, used for synthesis and the GDS stream

export DESIGN_NAME = rhc
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(RTL_FILES))
export SDC_FILE = $(ROOT)/constraints/rhc_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros, as black boxes with their own views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export SYNTH_BLACKBOXES = $(SRAM)

# Corners: synthesis maps against the slow one, repair sees both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script maps for delay and met timing here where the speed script did not. Our copy of it leaves out
# the wire-load model and the buffering (see synth.tcl).
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8700
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(ROOT)/flow/synth.tcl
