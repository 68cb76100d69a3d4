# Implementation flow: clock tree, routing, GDS and hand-off views
BACK_RUN ?= back
BACK_OUT := build/flow/$(BACK_RUN)
FINAL_DIR := build/irb/final
VIEWS_DIR := build/irb/views
PLACED_ODB ?= $(FLOW_OUT)/6_place_detail.odb
KLAYOUT ?= klayout
BACK_ENV = FLOW_OUT=$(BACK_OUT) THREADS=$(THREADS) PLACED_ODB=$(PLACED_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR)
BACK_COMMON = flow/settings.tcl flow/common.tcl flow/corners.tcl constraints/func.sdc constraints/shift.sdc flow/shift.tcl
OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: cts route eco trim detail-route gds views check-insertion check-utilization check-slvt check-coverage coverage-faults check-electrical electrical-faults back-checks FORCE
FORCE:

cts: $(BACK_OUT)/7_cts.odb
route: $(BACK_OUT)/10_route.odb
eco: $(BACK_OUT)/11_eco.odb
trim: $(FINAL_DIR)/irb_top.odb
gds: $(FINAL_DIR)/irb_top.gds
views: $(BACK_OUT)/models.done $(VIEWS_DIR)/irb_top.gds
back-checks: check-insertion check-utilization check-slvt check-coverage check-electrical

# Each stage waits on a stamp that holds the checksums of its inputs. The stamp is rewritten only when
# they change, so a file that is touched or rebuilt with the same content starts nothing.
define content_stamp
$(BACK_OUT)/$(1).sha: $(2) FORCE
	@mkdir -p $(BACK_OUT)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Clock tree and timing repair at both corners, in each mode
$(eval $(call content_stamp,cts,$(PLACED_ODB) flow/cts.tcl flow/shift_stage.tcl $(BACK_COMMON)))
$(BACK_OUT)/7_cts.odb: $(BACK_OUT)/cts.sha
	$(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/cts.log flow/cts.tcl
	SHIFT_STAGE=cts $(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/shift_cts.log flow/shift_stage.tcl || { rm -f $@; exit 1; }

# Global and detailed routing and fill
$(eval $(call content_stamp,route,$(BACK_OUT)/7_cts.odb flow/route.tcl flow/extract.tcl flow/shift_stage.tcl $(BACK_COMMON)))
$(BACK_OUT)/10_route.odb: $(BACK_OUT)/route.sha
	$(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/route.log flow/route.tcl
	SHIFT_STAGE=route $(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/shift_route.log flow/shift_stage.tcl || { rm -f $@; exit 1; }
$(BACK_OUT)/10_route.spef: $(BACK_OUT)/10_route.odb

# Shift repair, then clock slew, stream clock delay, port buffers, slew and hold repair on extracted parasitics
$(eval $(call content_stamp,eco,$(BACK_OUT)/10_route.odb $(BACK_OUT)/10_route.spef flow/eco.tcl flow/eco_shift.tcl flow/stream.tcl flow/extract.tcl flow/electrical.tcl $(BACK_COMMON)))
$(BACK_OUT)/11_eco.odb: $(BACK_OUT)/eco.sha
	$(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/shift_eco.log flow/eco_shift.tcl
	$(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/eco.log flow/eco.tcl
$(BACK_OUT)/11_eco.spef: $(BACK_OUT)/11_eco.odb

# Stream clock trim by flavour, and the final database
$(eval $(call content_stamp,trim,$(BACK_OUT)/11_eco.odb $(BACK_OUT)/11_eco.spef flow/trim.tcl flow/stream.tcl flow/flavour.tcl flow/extract.tcl flow/electrical.tcl flow/shift_stage.tcl $(BACK_COMMON)))
$(FINAL_DIR)/irb_top.odb: $(BACK_OUT)/trim.sha
	$(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/trim.log flow/trim.tcl
	SHIFT_STAGE=final $(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/shift_final.log flow/shift_stage.tcl || { rm -f $@; exit 1; }
$(FINAL_DIR)/irb_top.def $(FINAL_DIR)/irb_top.v $(BACK_OUT)/final.spef: $(FINAL_DIR)/irb_top.odb

# Detailed routing again from the saved global route
detail-route:
	ROUTE_FROM=grt $(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/detail_route.log flow/route.tcl

# GDS with the cell layouts merged
$(eval $(call content_stamp,gds,$(FINAL_DIR)/irb_top.def flow/gds.py))
$(FINAL_DIR)/irb_top.gds: $(BACK_OUT)/gds.sha
	rm -f $@
	set -o pipefail; $(KLAYOUT) -zz -rd def_file=$(FINAL_DIR)/irb_top.def -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(BACK_OUT)/gds.log
	test -s $@

# Hand-off views: abstract, parasitics and netlist first, then for each mode and corner, side by side, one
# session that derives the arcs from the block (flow/views.tcl) and one that refers them to the pins and
# writes the late and the early Liberty model and the clock report (flow/models.tcl)
MODEL_VIEWS := func_ss func_ff shift_ss shift_ff
STA ?= sta
$(eval $(call content_stamp,views,$(FINAL_DIR)/irb_top.odb $(FINAL_DIR)/irb_top.v $(BACK_OUT)/final.spef flow/views.tcl flow/models.tcl flow/timing_model.tcl flow/stream.tcl constraints/shift.sdc $(BACK_COMMON)))
$(VIEWS_DIR)/irb_top.lef: $(BACK_OUT)/views.sha
	VIEW=abstract $(BACK_ENV) $(OPENROAD_RUN) -log $(BACK_OUT)/views_abstract.log flow/views.tcl
$(VIEWS_DIR)/irb_top.spef $(VIEWS_DIR)/irb_top.v: $(VIEWS_DIR)/irb_top.lef
$(BACK_OUT)/models.done: $(VIEWS_DIR)/irb_top.lef
	rm -f $@ $(foreach corner,ss ff,$(VIEWS_DIR)/irb_top_$(corner).lib $(VIEWS_DIR)/irb_top_$(corner)_clock.rpt)
	status=0; pids=""; \
	for view in $(MODEL_VIEWS); do \
	  ( VIEW=$$view $(BACK_ENV) $(OPENROAD) -no_init -exit -threads 4 -log $(BACK_OUT)/views_$$view.log flow/views.tcl > /dev/null && \
	    VIEW=$$view $(BACK_ENV) $(STA) -no_init -exit flow/models.tcl > $(BACK_OUT)/models_$$view.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^views:' -e '^models:' -e '^Error' $(foreach view,$(MODEL_VIEWS),$(BACK_OUT)/views_$(view).log $(BACK_OUT)/models_$(view).log); \
	exit $$status
	touch $@
$(VIEWS_DIR)/irb_top.gds: $(FINAL_DIR)/irb_top.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Project checks on the final database
check-insertion: $(FINAL_DIR)/irb_top.odb
	INSERTION_ODB=$< INSERTION_REPORT=$(BACK_OUT)/insertion_delay.rpt $(OPENROAD_RUN) -log $(BACK_OUT)/check_insertion.log scripts/insertion_delay.tcl
check-utilization: $(FINAL_DIR)/irb_top.odb
	UTILIZATION_ODB=$< $(OPENROAD) -no_init -exit -log $(BACK_OUT)/check_utilization.log scripts/utilization.tcl
check-slvt: $(FINAL_DIR)/irb_top.odb
	SLVT_ODB=$< $(OPENROAD) -no_init -exit -log $(BACK_OUT)/check_slvt.log scripts/slvt_share.tcl

# Slew and capacitance of every pin at SS on the final extraction, against the flow's slew guard; and the same
# check with every scan_en leaf buffer swapped to BUFx2, which it must fail
ELECTRICAL_ENV = ELECTRICAL_ODB=$(FINAL_DIR)/irb_top.odb ELECTRICAL_SPEF=$(BACK_OUT)/final.spef
check-electrical: $(FINAL_DIR)/irb_top.odb $(BACK_OUT)/final.spef
	$(ELECTRICAL_ENV) ELECTRICAL_OUT=$(BACK_OUT)/electrical $(OPENROAD) -no_init -exit -threads 4 \
	  -log $(BACK_OUT)/check_electrical.log scripts/electrical_check.tcl > /dev/null; status=$$?; \
	grep -h "^check:\|^PASS\|^FAIL" $(BACK_OUT)/check_electrical.log | head -30; exit $$status
electrical-faults: $(FINAL_DIR)/irb_top.odb $(BACK_OUT)/final.spef
	if $(ELECTRICAL_ENV) ELECTRICAL_OUT=$(BACK_OUT)/electrical_faults ELECTRICAL_FAULT=1 $(OPENROAD) -no_init -exit -threads 4 \
	    -log $(BACK_OUT)/electrical_faults.log scripts/electrical_check.tcl > /dev/null; then \
	  echo "electrical-faults: the check passed with every scan_en leaf buffer swapped to BUFx2"; exit 1; \
	fi
	grep -h "^electrical:\|^check: [0-9]\|^FAIL" $(BACK_OUT)/electrical_faults.log
	@echo "electrical-faults: the check failed the planted fault"

# The coverage check on the shift constraints of release 1.1 (commit aa63703), which held scan_en at 1:
# it must fail
coverage-faults: $(FINAL_DIR)/irb_top.odb $(VIEWS_DIR)/irb_top.lef
	mkdir -p $(BACK_OUT)/coverage_faults
	git show aa63703:constraints/shift.sdc > $(BACK_OUT)/coverage_faults/shift_release_1.1.sdc
	if COVER_MODE=shift COVER_CORNER=ss COVER_STRICT=1 COVER_SDC=$(BACK_OUT)/coverage_faults/shift_release_1.1.sdc \
	    COVER_ODB=$(FINAL_DIR)/irb_top.odb COVER_SPEF=$(VIEWS_DIR)/irb_top_ss.spef COVER_OUT=$(BACK_OUT)/coverage_faults \
	    $(OPENROAD) -no_init -exit -threads 2 -log $(BACK_OUT)/coverage_faults/shift_ss.log scripts/timing_coverage.tcl > /dev/null; then \
	  echo "coverage-faults: the release 1.1 shift constraints passed the coverage check"; exit 1; \
	fi
	grep -h "^coverage: .*\(clocked\|ports with\|scan_en timed\)\|^FAIL" $(BACK_OUT)/coverage_faults/shift_ss.log
	@echo "coverage-faults: the release 1.1 shift constraints failed the coverage check"

# What each mode's sign-off constraints time, at both corners side by side
check-coverage: $(FINAL_DIR)/irb_top.odb $(VIEWS_DIR)/irb_top.lef
	status=0; pids=""; \
	for view in func_ss func_ff shift_ss shift_ff; do \
	  ( COVER_MODE=$${view%_*} COVER_CORNER=$${view#*_} COVER_STRICT=1 COVER_ODB=$(FINAL_DIR)/irb_top.odb \
	    COVER_SPEF=$(VIEWS_DIR)/irb_top_$${view#*_}.spef COVER_OUT=$(BACK_OUT)/coverage \
	    $(OPENROAD) -no_init -exit -threads 2 -log $(BACK_OUT)/check_coverage_$$view.log scripts/timing_coverage.tcl > /dev/null ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^coverage: .*\(clocked\|ports with\|scan_en timed\|WNS\)\|^PASS\|^FAIL" $(foreach view,func_ss func_ff shift_ss shift_ff,$(BACK_OUT)/check_coverage_$(view).log); \
	exit $$status
