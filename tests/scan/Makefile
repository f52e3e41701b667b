# Scan flush test of the gate netlist

SHELL := /bin/bash
ROOT := $(abspath ../..)
include $(ROOT)/flow/config.mk

BUILD ?= $(ROOT)/build/scanflush
# Stage database with the chains, and the chain report that the scan stage wrote with it
ODB ?= $(ROOT)/build/flow/3_scan.odb
CHAIN_REPORT ?= $(dir $(ODB))reports/3_scan_chains.txt
# A netlist given on the command line is taken as it is
NETLIST ?= $(BUILD)/netlist.v
# Fault of the broken copy: SCE (the flop loads its functional input) or SCD (the chain is cut) tied low,
# clone (a placement copy's SCE moved to its D net, which the flush cannot see and the trace must refuse), or
# feed (the SCD of the flop two stages on from a copy's original hung on the copy's Q: a stage skipped)
BREAK ?= sce
BREAK_CHAIN ?= 3
BREAK_POSITION ?= 1000

STD_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIMED = start=$$(date +%s); $(1); status=$$?; echo "scan: $(2) done in $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: all test broken clean FORCE

all: test

# Record the database path, so that another ODB rebuilds the netlist
$(BUILD)/odb.txt: FORCE
	@mkdir -p $(BUILD)
	@echo "$(abspath $(ODB))" | cmp -s - $@ || echo "$(abspath $(ODB))" > $@

# Netlist of the stage database
$(BUILD)/netlist.v: $(ODB) $(BUILD)/odb.txt $(ROOT)/flow/netlist.tcl $(ROOT)/flow/common.tcl
	@mkdir -p $(BUILD)
	@$(call TIMED,env FLOW_BUILD=$(BUILD) FLOW_NETLIST_ODB=$(ODB) FLOW_NETLIST_OUT=$@ \
	  openroad -no_init -threads 4 -exit $(ROOT)/flow/netlist.tcl > $(BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/netlist.log; rm -f $@; false; },netlist)

# Chains traced from scan_in to scan_out: lengths and polarity, as the bench's plusargs
$(BUILD)/chains.args: $(NETLIST) scan_chains.py $(CHAIN_REPORT)
	@mkdir -p $(BUILD)
	@rm -f $@
	@$(call TIMED,python3 scan_chains.py trace $(NETLIST) $@ $(if $(CHAIN_REPORT),--report $(CHAIN_REPORT)),trace)

# Cell models from the Liberty; the clock gate has no function there, and the SRAMs are stubs
$(BUILD)/cells.v: $(STD_LIB)
	@mkdir -p $(BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(STD_LIB); write_verilog -noattr $@"

$(BUILD)/srams.v: $(ADDITIONAL_SLOW_LIBS)
	@mkdir -p $(BUILD)
	yosys -q -p "read_liberty -lib $(ADDITIONAL_SLOW_LIBS); write_verilog -noattr -blackboxes $@"

# Bench on the netlist; the model runs for well under a second, so it is compiled without optimisation
SOURCES = scan_flush_tb.sv $(NETLIST) $(BUILD)/cells.v $(BUILD)/srams.v sg13g2_slgcp_1.v
$(BUILD)/obj/Vscan_flush_tb: $(SOURCES)
	@echo "scan: verilator started, log $(BUILD)/verilator.log"
	@$(call TIMED,verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_flush_tb --Mdir $(BUILD)/obj -o Vscan_flush_tb \
	  $(SOURCES) > $(BUILD)/verilator.log 2>&1 || { tail -30 $(BUILD)/verilator.log; false; },verilator)

# Flush; it takes under a second, so a run of 5 minutes is a hang
test: $(BUILD)/chains.args $(BUILD)/obj/Vscan_flush_tb
	@$(call TIMED,set -o pipefail; timeout 300 $(BUILD)/obj/Vscan_flush_tb $$(cat $(BUILD)/chains.args) 2>&1 \
	  | grep -v "^- " | tee $(BUILD)/flush.log,flush)

# The same test on a copy with one chain broken: it must fail.
# The copy is not named netlist.v, or the rule above would write the database's netlist over it.
broken: $(NETLIST)
	@mkdir -p $(BUILD)/broken
	python3 scan_chains.py break $(NETLIST) $(BUILD)/broken/broken.v --mode $(BREAK) \
	  --chain $(BREAK_CHAIN) --position $(BREAK_POSITION)
	$(MAKE) test NETLIST=$(BUILD)/broken/broken.v BUILD=$(BUILD)/broken

clean:
	rm -rf $(BUILD)
