# stc build and check targets
SHELL := /bin/bash
THREADS ?= 4
OUT := build

.PHONY: all test ci model model-test cases unit-test bench signoff-early clean-signoff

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
	$(MAKE) -C tests/rot
	$(MAKE) -C tests/lane
	$(MAKE) -C tests/frontend

# Sign-off groups that need only the sources
bench:
	signoff run signoff/stc.toml --only lock,design,bench --out $(OUT)/signoff/bench

-include flow/flow.mk

# The README's test command
test: model-test unit-test bench ci-flow early-flow
