# Bonette-IRB build
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export THREADS

.PHONY: all cases check-cases model-check bench ci ci-function ci-flow fourstate clean
SIGNOFF_JOBS ?= 8

all: place

# regenerate the testbench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# hold the committed cases to the model
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases
	@echo "cases match the model"

model-check:
	$(PYTHON) model/irb_model.py --selftest --check

# sign-off groups that need only the sources
bench:
	signoff run signoff/irb.toml --only lock,design,bench

# continuous integration: the function checks beside the flow through global placement
ci:
	$(MAKE) check-cases model-check
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	signoff run signoff/irb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-flow:
	$(MAKE) flow-ci THREADS=4
	signoff run signoff/irb.toml --early build/flow/ci/4_place_global.odb --out build/signoff/ci-early

# four-state reset check of the synthesized netlist
fourstate: synth
	scripts/fourstate.sh $(FLOW_OUT)/synth.v

-include flow/flow.mk
-include flow/backend.mk

clean:
	rm -rf build/*
