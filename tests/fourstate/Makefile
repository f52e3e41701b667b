# Four-state reset test (Icarus)

SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/fourstate
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json)
PLUSARGS ?=

# The kit's SRAM models, functional view, and its clock-gate cell from the standard-cell models
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_LIBRARIES := -l $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -l $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH := $(ROOT)/tests/fourstate/fourstate_tb.sv

# Copy with the fault for the demonstration
PATCHED := $(BUILD)/patched
PATCH_FILE := rtl/code_fifo.v
PATCH_LINE := code_ready <= 1'b0;

.PHONY: all fail-demo clean

# Test the RTL of design.json
all: $(BUILD)/rtl/run.log

# Run the same test on a copy without the reset of code_ready; passes when the test fails there
fail-demo: $(BUILD)/patched/run.log
	@if grep -q '^FOURSTATE PASS' $<; then \
		echo "fail-demo: the test passed on the faulty copy"; exit 1; \
	fi
	@grep -E '^code_ready +[0-9]+ +[0-9]+ +[0-9]+ +FAIL' $< > /dev/null || { echo "fail-demo: code_ready not reported unknown"; exit 1; }
	@echo "fail-demo: FOURSTATE FAIL on the copy without the reset of code_ready, as intended"

# Build and run: $(1) is the folder, $(2) the design files
define simulate
	@mkdir -p $(1)
	@echo "build: iverilog -g2012, $(words $(2)) design files, kit SRAM and clock-gate models, into $(1)"
	@start=$$(date +%s); \
	iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $(1)/sim $(2) $(BENCH) $(SRAM_MODELS) $(CELL_LIBRARIES) \
		> $(1)/build.log 2>&1; status=$$?; \
	grep -v 'sorry: ifnone with an edge-sensitive path' $(1)/build.log | tail -20; \
	if [ $$status -ne 0 ] || [ ! -s $(1)/sim ]; then echo "build failed"; echo "FOURSTATE FAIL"; exit 1; fi; \
	echo "build: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	vvp -n $(1)/sim $(PLUSARGS) 2>&1 | tee $(1)/run.log; status=$${PIPESTATUS[0]}; \
	echo "run: $$(( $$(date +%s) - start )) s, vvp exit $$status"; \
	verdict=$$(grep '^FOURSTATE' $(1)/run.log | tail -1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "FOURSTATE PASS" ] || grep -q '^ERROR' $(1)/run.log; then \
		echo "fourstate: FAIL ($(1)/run.log)"; $(3) \
	fi
endef

$(BUILD)/rtl/run.log: $(addprefix $(ROOT)/,$(DESIGN_FILES)) $(BENCH) FORCE
	$(call simulate,$(BUILD)/rtl,$(addprefix $(ROOT)/,$(DESIGN_FILES)),exit 1;)

# The fault: remove the reset value of code_ready, and check that exactly one line went
$(BUILD)/patched/run.log: $(addprefix $(ROOT)/,$(DESIGN_FILES)) $(BENCH) FORCE
	@rm -rf $(PATCHED)/rtl
	@mkdir -p $(PATCHED)/rtl
	@cp $(addprefix $(ROOT)/,$(DESIGN_FILES)) $(PATCHED)/rtl/
	@grep -v -F "$(PATCH_LINE)" $(ROOT)/$(PATCH_FILE) > $(PATCHED)/$(PATCH_FILE)
	@removed=$$(diff $(ROOT)/$(PATCH_FILE) $(PATCHED)/$(PATCH_FILE) | grep -c '^<'); \
	if [ "$$removed" != 1 ]; then echo "fail-demo: expected one line '$(PATCH_LINE)' in $(PATCH_FILE), removed $$removed"; exit 1; fi
	@echo "fail-demo: $(PATCH_FILE) without '$(PATCH_LINE)', copy in $(PATCHED)"
	$(call simulate,$(PATCHED),$(addprefix $(PATCHED)/,$(DESIGN_FILES)),true;)

FORCE:

clean:
	rm -rf $(BUILD)
