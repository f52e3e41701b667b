# Proofs that sign-off's surviving mutants change no output
#
#   make                  every proof, each with its deliberately broken copy, which must fail
#   make training_phase   one proof
#
# Runs land in build/proofs/; one thread each. Under make -j N, SBY takes its tasks' slots from make's job
# server, so N bounds the threads. abc pdr; the rot proofs, whose state is too large for pdr, are
# inductive invariants: a base case from a start of zeros and one induction step, each abc bmc3.

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/proofs
# The kit's SRAM model gives copies.py the macro's pins
ifndef PDK_ROOT
$(error PDK_ROOT is not set: copies.py reads the SRAM macro's pins from the kit's model)
endif
export PDK_ROOT
PROOFS := training_phase symbol_valid_reset access_data_reset entry_pending vector_valid bank_write_data
COPIES := symbol_valid_reset_probe symbol_valid_reset_bad training_phase_bad access_data_reset_bad \
          cordic_probe recip_probe rot_pending_probe entry_pending_bad rot_vector_probe vector_valid_bad \
          sram_macro_pins bank_ports_probe bank_write_data_bad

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
	sby -j 1 -f $(BUILD)/$*.sby > $(BUILD)/$*.log 2>&1 || { tail -20 $(BUILD)/$*.log; echo "proof $*: FAIL"; exit 1; }
	@grep -h 'DONE' $(BUILD)/$*_*/logfile.txt
	@echo "proof $*: PASS, and its broken copy fails"

clean:
	rm -rf $(BUILD)
