# Hand-off check: the views as the NPU integrator reads them
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_OUT ?= build/irb/handoff
HANDOFF_SOURCES ?= signoff/irb.sources.toml
HANDOFF_THREADS ?= 4
HANDOFF_DOC ?= doc/integration.rst
HANDOFF_ENV = HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SOURCES=$(HANDOFF_SOURCES)
HANDOFF_RUN = $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff-check

# Every step runs, and any failure fails the target
handoff-check:
	mkdir -p $(HANDOFF_OUT)
	@status=0; \
	HANDOFF_STEP=layout $(HANDOFF_ENV) $(HANDOFF_RUN) -log $(HANDOFF_OUT)/layout.log scripts/handoff_check.tcl > /dev/null || status=1; \
	for corner in ss ff; do \
	  HANDOFF_STEP=block HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_RUN) -log $(HANDOFF_OUT)/block_$$corner.log scripts/handoff_check.tcl > /dev/null || status=1; \
	  HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_RUN) -log $(HANDOFF_OUT)/model_$$corner.log scripts/handoff_check.tcl > /dev/null || status=1; \
	done; \
	grep -h -e '^PASS handoff' -e '^FAIL handoff' -e '^handoff:' $(HANDOFF_OUT)/layout.log $(HANDOFF_OUT)/block_*.log $(HANDOFF_OUT)/model_*.log | grep -v '^PASS'; \
	$(PYTHON) scripts/pin_table.py $(HANDOFF_VIEWS)/irb_top.lef --check $(HANDOFF_DOC) || status=1; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS"; else echo "HANDOFF FAIL, see $(HANDOFF_OUT)"; fi; \
	exit $$status
