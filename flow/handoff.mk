# Hand-off check: the views as the NPU integrator reads them
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_OUT ?= build/irb/handoff
HANDOFF_SOURCES ?= signoff/irb.sources.toml
HANDOFF_THREADS ?= 4
HANDOFF_DOC ?= doc/integration.rst
HANDOFF_ENV = HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SOURCES=$(HANDOFF_SOURCES)
HANDOFF_RUN = $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff-check

# Every step runs, and any failure fails the target. The layout step and the block's own timing of each mode
# and corner run side by side; the models are then timed in the NPU context and held to the block port by port.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
handoff-check:
	mkdir -p $(HANDOFF_OUT)
	rm -f $(HANDOFF_OUT)/block_* $(HANDOFF_OUT)/model_* $(HANDOFF_OUT)/ports*.csv $(HANDOFF_OUT)/layout.log
	@status=0; pids=""; \
	HANDOFF_STEP=layout $(HANDOFF_ENV) $(HANDOFF_RUN) -log $(HANDOFF_OUT)/layout.log scripts/handoff_check.tcl > /dev/null & pids="$$pids $$!"; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=block HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_RUN) -log $(HANDOFF_OUT)/block_$${mode}_$$corner.log scripts/handoff_check.tcl > /dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_RUN) -log $(HANDOFF_OUT)/model_$${mode}_$$corner.log scripts/handoff_check.tcl > /dev/null || status=1; \
	done; done; \
	grep -h -e '^PASS handoff' -e '^FAIL handoff' -e '^handoff:' $(HANDOFF_OUT)/layout.log $(HANDOFF_OUT)/block_*.log $(HANDOFF_OUT)/model_*.log | grep -v -e '^PASS' -e '^handoff: read'; \
	cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/ports_$(mode)_$(corner).csv)) 2>/dev/null | awk 'NR == 1 || !/^mode,/' > $(HANDOFF_OUT)/ports.csv; \
	$(PYTHON) scripts/pin_table.py $(HANDOFF_VIEWS)/irb_top.lef --check $(HANDOFF_DOC) || status=1; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS"; else echo "HANDOFF FAIL, see $(HANDOFF_OUT)"; fi; \
	exit $$status

# The hand-off check on faulty views (scripts/handoff_bad_views.py): each must fail it. Run after handoff-check.
.PHONY: handoff-faults
handoff-faults:
	OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) scripts/handoff_faults.sh $(HANDOFF_VIEWS) $(HANDOFF_OUT) build/irb/handoff_faults
