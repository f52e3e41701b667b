# stc synthesis configuration

STC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = stc
export DESIGN_NICKNAME = stc
export PLATFORM        = ihp-sg13g2
# The RTL files are design.json's, in its order
export VERILOG_FILES  ?= $(addprefix $(STC_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STC_ROOT)/design.json))
export SDC_FILE       ?= $(STC_ROOT)/flow/stc_func.sdc

# Build folder, beside the project's own stages
export FLOW_BUILD ?= $(STC_ROOT)/build/flow
export WORK_HOME = $(FLOW_BUILD)/orfs

# Threads
export NUM_CORES = 4

# ABC target; the SDC sets the period through a variable that ORFS does not read.
export ABC_CLOCK_PERIOD_IN_PS = 7234

# SRAM views: one 1P 256x64 chip buffer, four 2P 256x32 factor banks
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Map at the slow corner; the own stages repair at slow and fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# ABC's area script is the faster one on this kit: the stock speed script gives slower logic.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Yosys abc hangs when TMPDIR is a long path.
export TMPDIR = /tmp
