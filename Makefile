# stc build and check targets
SHELL := /bin/bash
THREADS ?= 4
OUT := build

.PHONY: all test ci model model-test cases unit-test bench function fourstate fourstate-fail-demo scan-flush signoff-early clean-signoff

all: test

# Reference model
model:
	$(MAKE) -C model

model-test:
	$(MAKE) -C model test

# Regenerate the bench cases (committed; rerun after a model or generator change)
cases: model
	python3 model/gen_cases.py

# Unit tests of the hardest units
unit-test:
	$(MAKE) -C tests/proofs
	$(MAKE) -C tests/cordic_select
	$(MAKE) -C tests/prefix_equiv
	$(MAKE) -C tests/rot
	$(MAKE) -C tests/lane
	$(MAKE) -C tests/frontend

# Sign-off groups that need only the sources
bench:
	signoff run signoff/stc.toml --only lock,design,bench --out $(OUT)/signoff/bench

# Sign-off's function checks on the sources: the bench, line and branch coverage, and mutants (about 8 minutes)
function:
	signoff run signoff/stc.toml --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/function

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

# Sign-off: the flow to GDS with the ECO, the hand-off views, the whole sign-off run, then the project's own
# checks on the final layout: scan flush of the final netlist, TopMetal2 spacing, four-state reset, clock-tree
# insertion, skew and slew against the specification's targets, and the clone report
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
# Every own check runs even when one before it fails, so that one miss hides no other; the target fails at the
# end and names each check that failed.
OWN_CHECKS = scan-flush@FLUSH_STAGE=final check-topmetal2 fourstate clock-report clone-report
signoff: final views
	@status=0; signoff run signoff/stc.toml $(SIGNOFF_ARGS) --out $(OUT)/signoff/stc || status=1; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $${check%%@*} $$(if [ "$${check#*@}" != "$$check" ]; then echo "$${check#*@}"; fi) \
	    || failed="$$failed $${check%%@*}"; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: the sign-off run failed"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: own checks failed:$$failed"; status=1; fi; \
	exit $$status

# The README's test command
test: model-test unit-test function fourstate ci-flow scan-flush early-flow
