# Proofs that sign-off's surviving mutants change no output
#
#   make                  every proof, each with its deliberately broken copy, which must fail
#   make training_phase   one proof
#
# Runs land in build/proofs/; abc pdr, one thread each.

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/proofs
PROOFS := training_phase symbol_valid_reset access_data_reset
COPIES := symbol_valid_reset_probe symbol_valid_reset_bad training_phase_bad access_data_reset_bad

.PHONY: all clean $(PROOFS)

all: $(PROOFS)

$(BUILD):
	mkdir -p $@

# Edited copies of the RTL: probes and broken copies
$(BUILD)/%.v: copies.py $(wildcard $(ROOT)/rtl/*.v) | $(BUILD)
	cd $(ROOT) && python3 tests/proofs/copies.py $* $(BUILD)

# A proof passes and its broken copy fails, or sby exits non-zero
$(PROOFS): %: %.sby %.sv $(COPIES:%=$(BUILD)/%.v)
	sed -e 's|@ROOT@|$(ROOT)|g' -e 's|@BUILD@|$(BUILD)|g' $< > $(BUILD)/$*.sby
	sby -f $(BUILD)/$*.sby > $(BUILD)/$*.log 2>&1 || { tail -20 $(BUILD)/$*.log; echo "proof $*: FAIL"; exit 1; }
	@grep -h 'DONE' $(BUILD)/$*_proof/logfile.txt $(BUILD)/$*_bad/logfile.txt
	@echo "proof $*: PASS, and its broken copy fails"

clean:
	rm -rf $(BUILD)
