# Implementation flow: synthesis through detailed placement
FLOW_RUN ?= main
THREADS ?= 8
FLOW_OUT := build/flow/$(FLOW_RUN)
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_CI ?= 0
FLOW_ENV = FLOW_OUT=$(FLOW_OUT) THREADS=$(THREADS) FLOW_CI=$(FLOW_CI)

FLOW_COMMON = flow/settings.tcl flow/common.tcl
RTL_SOURCES = $(wildcard rtl/*.sv)
SDC_FILES = constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan pdn place-global resize place flow-ci check-floorplan

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place-global: $(FLOW_OUT)/4_place_global.odb
resize: $(FLOW_OUT)/5_resize.odb
place: $(FLOW_OUT)/6_place_detail.odb

# the CI flow: through global placement without timing-driven mode, then the floorplan and scan check
flow-ci:
	$(MAKE) place-global check-floorplan FLOW_RUN=ci FLOW_CI=1

# Each stage waits on a stamp that holds the checksums of its inputs, rewritten only when they
# change, so a fresh checkout with new file dates starts nothing that is already built.
.PHONY: FLOW_FORCE
FLOW_FORCE:
define flow_stamp
$(FLOW_OUT)/$(1).sha: $(2) FLOW_FORCE
	@mkdir -p $(FLOW_OUT)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call flow_stamp,synth,$(RTL_SOURCES) flow/synth.tcl flow/constant_flop_map.v flow/settings.tcl))
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.sha
	mkdir -p $(FLOW_OUT)
	$(FLOW_ENV) $(YOSYS) -q -l $(FLOW_OUT)/synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(FLOW_OUT)/synth_stat.txt

$(eval $(call flow_stamp,floorplan,$(FLOW_OUT)/synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FILES)))
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.sha
	$(FLOW_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(FLOW_OUT)/floorplan.log flow/floorplan.tcl

$(eval $(call flow_stamp,pdn,$(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/pdn.sha
	$(FLOW_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(FLOW_OUT)/pdn.log flow/pdn.tcl

$(eval $(call flow_stamp,place_global,$(FLOW_OUT)/3_pdn.odb flow/place_global.tcl flow/scan.tcl $(FLOW_COMMON)))
$(FLOW_OUT)/4_place_global.odb: $(FLOW_OUT)/place_global.sha
	$(FLOW_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(FLOW_OUT)/place_global.log flow/place_global.tcl

$(eval $(call flow_stamp,resize,$(FLOW_OUT)/4_place_global.odb flow/resize.tcl flow/electrical.tcl $(FLOW_COMMON)))
$(FLOW_OUT)/5_resize.odb: $(FLOW_OUT)/resize.sha
	$(FLOW_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(FLOW_OUT)/resize.log flow/resize.tcl

$(eval $(call flow_stamp,place_detail,$(FLOW_OUT)/5_resize.odb flow/place_detail.tcl $(FLOW_COMMON)))
$(FLOW_OUT)/6_place_detail.odb: $(FLOW_OUT)/place_detail.sha
	$(FLOW_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(FLOW_OUT)/place_detail.log flow/place_detail.tcl

check-floorplan: $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/4_place_global.odb
	FLOORPLAN_ODB=$(FLOW_OUT)/2_floorplan.odb PLACED_ODB=$(FLOW_OUT)/4_place_global.odb \
	  $(OPENROAD) -no_init -exit -log $(FLOW_OUT)/check_floorplan.log scripts/check_floorplan.tcl
