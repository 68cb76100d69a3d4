# Bonette-IRB build
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export THREADS

.PHONY: all cases check-cases model-check bench ci early signoff clean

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

-include flow/flow.mk

clean:
	rm -rf build/*
