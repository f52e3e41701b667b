# Front-end unit test (Verilator)

ROOT := ../..
BUILD := $(ROOT)/build/frontend
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES ?= $(wildcard $(ROOT)/rtl/*.v)
TESTS := registers frames strobe underrun halt overflow interlock reset
SIMULATOR := $(BUILD)/obj/Vfrontend_tb

MODELS := clock_gate_cell.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: all build clean $(TESTS)

all: $(TESTS)
	@failed=0; \
	for test in $(TESTS); do \
		if grep "^TEST" $(BUILD)/$$test.log | tail -n 1 | grep -q "^TEST PASS"; then \
			echo "pass $$test"; \
		else \
			echo "FAIL $$test"; failed=1; \
		fi; \
	done; \
	test $$failed = 0

build: $(SIMULATOR)

# Rebuild when the list of sources changes
FILE_LIST := $(BUILD)/files.txt
$(shell mkdir -p $(BUILD); echo "$(RTL_FILES)" | cmp -s - $(FILE_LIST) || echo "$(RTL_FILES)" > $(FILE_LIST))

$(SIMULATOR): frontend_tb.sv $(MODELS) $(RTL_FILES) $(FILE_LIST)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module frontend_tb \
		--Mdir $(BUILD)/obj -o Vfrontend_tb \
		frontend_tb.sv $(MODELS) $(RTL_FILES) > $(BUILD)/build.log 2>&1 || (tail -n 30 $(BUILD)/build.log; false)

$(TESTS): $(SIMULATOR)
	@echo "run $@"
	@$(SIMULATOR) +test=$@ > $(BUILD)/$@.log 2>&1 || true
	@grep -E "^(FAIL|TEST)" $(BUILD)/$@.log | head -n 20
	@grep -q "^TEST" $(BUILD)/$@.log || (echo "no verdict, run ended with:"; tail -n 3 $(BUILD)/$@.log)

clean:
	rm -rf $(BUILD)
