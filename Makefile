# Bonette-IRB build
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export THREADS

.PHONY: all cases check-cases model-check bench ci ci-function ci-flow fourstate scan-shift ir-sources project-checks signoff clean
SIGNOFF_JOBS ?= 8

all: place

# The flow's variables (FLOW_OUT, FINAL_DIR) must be known before the rules below name them
-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk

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

# scan shift through every chain of the routed netlist
scan-shift: $(FINAL_DIR)/irb_top.v
	scripts/scan_shift.sh $(FINAL_DIR)/irb_top.v

# IR-drop feed points where the NPU's M8 straps cross the block's M7 straps
ir-sources: $(FINAL_DIR)/irb_top.odb
	IR_ODB=$(FINAL_DIR)/irb_top.odb IR_OUT=signoff/irb.sources.toml $(OPENROAD) -no_init -exit scripts/ir_sources.tcl
	git diff --exit-code signoff/irb.sources.toml

# the project's own checks of the routed design
project-checks: back-checks scan-shift fourstate

# The project's checks, the hand-off check and the sign-off run all run, and any failing fails the target.
# RELEASE=1 applies the release bars to the sign-off run (nothing may be open), in its own folder,
# so that the release run is one command from an empty build folder.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release --out build/signoff/release,)
signoff: gds views ir-sources
	status=0; $(MAKE) -k project-checks || status=1; \
	$(MAKE) handoff-check || status=1; \
	signoff run signoff/irb.toml -D flow=$(FLOW_OUT) -D final=$(FINAL_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
