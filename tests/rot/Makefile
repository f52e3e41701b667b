# Rotation engine unit test

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/rot
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(addprefix $(ROOT)/rtl/,rot.v cordic.v cordic_iteration.v prefix_adder.v prefix_grey.v prefix_black.v cordic_gain.v recip.v clock_gate.v)
MODEL := $(ROOT)/model/rot_ref.c $(ROOT)/model/stc_fixed.c $(ROOT)/model/stc_fixed.h
RATE_JOBS ?= 400
BURST_JOBS ?= 240
LANE_JOBS ?= 800

# Job count and seed of each test
JOBS_rate = $(RATE_JOBS) 1
JOBS_burst = $(BURST_JOBS) 7
JOBS_lane = $(LANE_JOBS) 3

.PHONY: all test build stage-timing clean

all: test

$(BUILD):
	mkdir -p $(BUILD)

# C model's reference tool
$(BUILD)/rot_ref: $(MODEL) | $(BUILD)
	cc -std=c99 -O2 -Wall $(ROOT)/model/rot_ref.c $(ROOT)/model/stc_fixed.c -lm -o $@

# Jobs: a running update, then random a, xi, k and S; answers from the model
$(BUILD)/%.jobs.hex: $(BUILD)/rot_ref
	$(BUILD)/rot_ref --jobs $(JOBS_$*) | grep -v '^#' > $@

$(BUILD)/%.expected.hex: $(BUILD)/%.jobs.hex $(BUILD)/rot_ref
	$(BUILD)/rot_ref < $< > $@

# Testbench
$(BUILD)/obj/Vrot_tb: rot_tb.sv $(RTL) | $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rot_tb \
	    --Mdir $(BUILD)/obj -o Vrot_tb rot_tb.sv $(RTL) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v \
	    > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; exit 1)

build: $(BUILD)/obj/Vrot_tb

TESTS := rate burst lane

# Run every test, then pass only if each log ends in a pass
test: $(BUILD)/obj/Vrot_tb $(foreach t,$(TESTS),$(BUILD)/$(t).jobs.hex $(BUILD)/$(t).expected.hex)
	@for t in $(TESTS); do \
	    echo "rot unit test: $$t"; \
	    rm -f $(BUILD)/$$t.log; \
	    (cd $(ROOT) && $(BUILD)/obj/Vrot_tb +test=$$t +jobs=$(BUILD)/$$t.jobs.hex \
	        +expected=$(BUILD)/$$t.expected.hex) | tee $(BUILD)/$$t.log; \
	done
	@passed=0; failed=0; for t in $(TESTS); do \
	    if grep -q "^BENCH PASS" $(BUILD)/$$t.log; then echo "rot unit test: $$t passed"; passed=$$((passed + 1)); \
	    else echo "rot unit test: $$t FAILED"; failed=$$((failed + 1)); fi; \
	done; echo "rot: $$passed passed, $$failed failed"; test $$failed -eq 0

# Timing of the engine's register groups in the flow's synthesised database, slow corner, no wires:
#   make -f flow/flow.mk synth FLOW_BUILD=$(ROOT)/build/rot/flow
#   make -C tests/rot stage-timing
FLOW_BUILD ?= $(BUILD)/flow
STAGE_TIMING_TARGET ?= 5.5

stage-timing: | $(BUILD)
	@echo "rot stage timing on $(FLOW_BUILD)/1_synth.odb, log $(BUILD)/stage_timing.log"
	STAGE_TIMING_ODB=$(FLOW_BUILD)/1_synth.odb STAGE_TIMING_REPORT=$(BUILD)/stage_timing.txt \
	    STAGE_TIMING_TARGET=$(STAGE_TIMING_TARGET) \
	    openroad -no_init -threads 2 -exit stage_timing.tcl > $(BUILD)/stage_timing.log 2>&1 \
	    || (tail -20 $(BUILD)/stage_timing.log; exit 1)
	@cat $(BUILD)/stage_timing.txt

clean:
	rm -rf $(BUILD)
