# Lane unit test: Verilator model of lane against the C model
#
#   make                          build, then run seeds 1 to 3 for 48 frames each
#   make run SEEDS=7 FRAMES=200   other seeds and lengths
#   make build ROT_FILES="..."    the rotation engine from other sources of the same interface
#
# The build lands in build/lane/; Verilator and the build use two threads.

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THREADS := 2

RTL := $(addprefix $(ROOT)/rtl/,lane.v cmac.v complex_multiply.v bank_ports.v sram_2p_256x32.v clock_gate.v rot.v cordic.v cordic_iteration.v prefix_adder.v prefix_black.v prefix_grey.v cordic_gain.v recip.v)
ROT_FILES ?=
MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(CURDIR)/sg13g2_slgcp_1.v
SOURCES := $(if $(ROT_FILES),$(filter-out $(ROOT)/rtl/rot.v $(ROOT)/rtl/cordic.v $(ROOT)/rtl/cordic_gain.v $(ROOT)/rtl/recip.v,$(RTL)) $(ROT_FILES),$(RTL))

FRAMES ?= 48
SEEDS ?= 1 2 3

.PHONY: all build run clean

all: run

build: $(BUILD)/Vlane

$(BUILD)/stc_fixed.o: $(ROOT)/model/stc_fixed.c $(ROOT)/model/stc_fixed.h
	mkdir -p $(BUILD)
	cc -O2 -c -o $@ $<

# The symbol table that --public-flat-rw writes runs once at start-up, so its files are compiled without
# optimisation: the build then takes 60 s at two threads, 278 s with them at -O2
$(BUILD)/Vlane: $(SOURCES) $(MODELS) lane_test.cpp $(BUILD)/stc_fixed.o
	verilator --cc --exe --build -j $(THREADS) -O2 --assert --public-flat-rw \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
	    --top-module lane --Mdir $(BUILD)/obj -o $(BUILD)/Vlane \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
	    -CFLAGS "-I$(ROOT)/model" -LDFLAGS "$(BUILD)/stc_fixed.o" \
	    $(SOURCES) $(MODELS) $(CURDIR)/lane_test.cpp

run: build
	@status=0; for seed in $(SEEDS); do \
	    echo "lane_test: seed $$seed"; \
	    $(BUILD)/Vlane --frames=$(FRAMES) --seed=$$seed || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
