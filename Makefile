# stc build and check targets
SHELL := /bin/bash
THREADS ?= 4
OUT := build

.PHONY: all test ci model model-test cases unit-test proofs bench function fourstate fourstate-fail-demo scan-flush signoff-early clean-signoff

all: test

# Reference model
model:
	$(MAKE) -C model

model-test:
	$(MAKE) -C model test

# Regenerate the bench cases (committed; rerun after a model or generator change)
cases: model
	python3 model/gen_cases.py

# Unit tests of the hardest units, longest first; make -j runs them side by side
UNIT_TESTS = lane frontend rot cordic_select prefix_equiv
.PHONY: $(UNIT_TESTS:%=unit-test-%)
unit-test: $(UNIT_TESTS:%=unit-test-%)

$(UNIT_TESTS:%=unit-test-%): unit-test-%:
	$(MAKE) -C tests/$*

# Proofs that sign-off's surviving mutants change no output, at 4 threads (3 minutes; 10 one after
# another); make signoff runs them, CI does not
proofs:
	$(MAKE) --no-print-directory -C tests/proofs -j $(THREADS) --output-sync=target

# Sign-off groups that need only the sources
bench:
	signoff run signoff/stc.toml --only lock,design,bench --out $(OUT)/signoff/bench

# Sign-off's function checks on the sources: the bench, line and branch coverage, and mutants. Sign-off runs
# without make's flags in its environment, so that the make inside its bench builds keeps its own job count
# under make test.
function:
	env -u MAKEFLAGS -u MFLAGS signoff run signoff/stc.toml -j $(THREADS) \
	  --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/function

# Four-state simulation (Icarus): no control output unknown after reset; the demo shows it failing on a
# copy of the RTL with one reset removed
fourstate:
	$(MAKE) -C tests/fourstate

fourstate-fail-demo:
	$(MAKE) -C tests/fourstate fail-demo

-include flow/flow.mk

# Scan flush of the eight chains on a stage's netlist: the scan stage's in CI, the final one in make signoff
FLUSH_STAGE ?= 3_scan
scan-flush: $(FLOW_BUILD)/$(FLUSH_STAGE).odb
	$(MAKE) -C tests/scan ODB=$(FLOW_BUILD)/$(FLUSH_STAGE).odb CHAIN_REPORT=$(FLOW_BUILD)/reports/3_scan_chains.txt

# Sign-off: the flow to GDS with the ECO and the metal fill, the hand-off views, the whole sign-off run, then the
# project's own checks on the final layout: scan flush of the final netlist, TopMetal2 spacing, four-state reset,
# clock-tree insertion, skew and slew against the specification's targets, the clone report, timing with the
# fill, the strict antenna rules on the filled GDS; then the proofs
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
# Every own check runs even when one before it fails, so that one miss hides no other; the target fails at the
# end and names each check that failed.
OWN_CHECKS = scan-flush@FLUSH_STAGE=final check-topmetal2 fourstate clock-report clone-report fill-timing antenna-strict proofs
signoff: fill views
	@status=0; signoff run signoff/stc.toml $(SIGNOFF_ARGS) --out $(OUT)/signoff/stc || status=1; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $${check%%@*} $$(if [ "$${check#*@}" != "$$check" ]; then echo "$${check#*@}"; fi) \
	    || failed="$$failed $${check%%@*}"; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: the sign-off run failed"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: own checks failed:$$failed"; status=1; fi; \
	exit $$status

# The README's test command. Its parts run two at a time, none over 4 threads, so that it stays within 8;
# the flow and sign-off's function checks, the longest, start first. Each step's output comes in one block
# when the step ends, and each part ends with its time.
TEST_PARTS = flow function unit-test fourstate model-test
TEST_flow = ci-flow scan-flush early-flow
TEST_function = function
TEST_unit-test = unit-test
TEST_fourstate = fourstate
TEST_model-test = model-test
.PHONY: $(TEST_PARTS:%=test-%)

test:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j 2 --output-sync=target $(TEST_PARTS:%=test-%) \
	    || { echo "make test: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "make test: PASS in $$(( $$(date +%s) - start )) s"

$(TEST_PARTS:%=test-%): test-%:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(TEST_$*) \
	    || { echo "make test: $* failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "make test: $* passed in $$(( $$(date +%s) - start )) s"

# The kit's whole DRC deck on the filled GDS: sign-off's drc with the extra rules, from a copy of the
# configuration with extra_rules on and patience DRC_EXTRA_PATIENCE, while runs/drc_monitor.sh samples every
# KLayout session's time and memory; runs/drc_summary.py then gives each rule set's time, peak memory and
# markers (build/drc_extra_summary.txt). Run it alone on the machine: its sets run one core each, for hours.
DRC_EXTRA_PATIENCE ?= 16
.PHONY: drc-extra
drc-extra: fill
	@mkdir -p $(OUT)/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(DRC_EXTRA_PATIENCE)/' \
	  -e '/^include = /a name = "stc"' signoff/stc.toml > $(OUT)/stc_drc_extra.toml
	@grep -q '^extra_rules = true$$' $(OUT)/stc_drc_extra.toml && grep -q '^density = true$$' $(OUT)/stc_drc_extra.toml \
	  || { echo "drc-extra: the configuration copy does not turn the extra and density rules on"; exit 1; }
	@runs/drc_monitor.sh $(OUT)/drc_extra_monitor.csv 60 & monitor=$$!; \
	  /usr/bin/time -v signoff run $(OUT)/stc_drc_extra.toml --only drc --out $(OUT)/signoff/drc_extra \
	    > $(OUT)/drc_extra.log 2>&1; status=$$?; kill $$monitor; \
	  grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|Elapsed|Maximum resident" $(OUT)/drc_extra.log; \
	  python3 runs/drc_summary.py $(OUT)/signoff/drc_extra/drc $(OUT)/drc_extra_monitor.csv | tee $(OUT)/drc_extra_summary.txt; \
	  exit $$status
