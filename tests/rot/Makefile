# Rotation engine unit test

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/rot
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(addprefix $(ROOT)/rtl/,rot.v cordic.v cordic_gain.v recip.v clock_gate.v)
MODEL := $(ROOT)/model/rot_ref.c $(ROOT)/model/stc_fixed.c $(ROOT)/model/stc_fixed.h
RATE_JOBS ?= 400
BURST_JOBS ?= 240
LANE_JOBS ?= 800

# Job count and seed of each test
JOBS_rate = $(RATE_JOBS) 1
JOBS_burst = $(BURST_JOBS) 7
JOBS_lane = $(LANE_JOBS) 3

.PHONY: all test build synth clean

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

# Trial synthesis of rot alone, slow corner, and a timing report of the mapped netlist
LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PERIOD_PS := 7234

$(BUILD)/synth.ys: Makefile | $(BUILD)
	@echo "read_liberty -lib $(LIBERTY)" > $@
	@echo "read_verilog -sv $(RTL)" >> $@
	@echo "synth -top rot -flatten -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v" >> $@
	@echo "dfflibmap -liberty $(LIBERTY)" >> $@
	@echo "abc -D $(PERIOD_PS) -liberty $(LIBERTY)" >> $@
	@echo "opt_clean -purge" >> $@
	@echo "rename -wire" >> $@
	@echo "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO" >> $@
	@echo "tee -o $(BUILD)/synth_stat.txt stat -liberty $(LIBERTY)" >> $@
	@echo "write_verilog -noattr $(BUILD)/rot_netlist.v" >> $@

# Buffer and size the netlist without wires, then time it: a rough figure before placement
LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

$(BUILD)/timing.tcl: Makefile | $(BUILD)
	@echo "read_lef $(LEF)/sg13g2_tech.lef" > $@
	@echo "read_lef $(LEF)/sg13g2_stdcell.lef" >> $@
	@echo "read_liberty $(LIBERTY)" >> $@
	@echo "read_verilog $(BUILD)/rot_netlist.v" >> $@
	@echo "link_design rot" >> $@
	@echo "create_clock -name clk -period [expr $(PERIOD_PS) / 1000.0] [get_ports clk]" >> $@
	@echo "set_clock_uncertainty 0.22 [get_clocks clk]" >> $@
	@echo "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]" >> $@
	@echo "set_output_delay 0 -clock clk [all_outputs]" >> $@
	@echo "set_max_fanout 8 [current_design]" >> $@
	@echo "set_wire_rc -signal -layer Metal3" >> $@
	@echo "set_wire_rc -clock -layer Metal5" >> $@
	@echo "repair_design" >> $@
	@echo "repair_timing -setup" >> $@
	@echo "report_checks -path_delay max -group_path_count 3 -format full -fields {fanout} -digits 3" >> $@
	@echo "report_wns" >> $@
	@echo "report_tns" >> $@
	@echo "report_design_area" >> $@
	@echo "report_checks -path_delay max -group_path_count 2000 -format end" >> $@
	@echo "report_cell_usage" >> $@

synth: $(BUILD)/synth.ys $(BUILD)/timing.tcl $(RTL)
	@echo "rot trial synthesis"
	cd $(BUILD) && yosys -q -l $(BUILD)/synth.log -s $(BUILD)/synth.ys
	@grep "cells$$" $(BUILD)/synth_stat.txt
	@echo "rot timing after buffering and sizing, $(PERIOD_PS) ps, no wires"
	openroad -threads 2 -exit $(BUILD)/timing.tcl > $(BUILD)/timing.log 2>&1
	@grep -E "^wns|^tns|^Design area|slack" $(BUILD)/timing.log | head -8

clean:
	rm -rf $(BUILD)
