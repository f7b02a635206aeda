# mirandela_pre: RTL to placed layout

SHELL := /bin/bash
.DEFAULT_GOAL := place

FLOW_DIR := build/flow
PICTURE_DIR := build/pictures
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_SDC := constraints/flow.sdc

# Tool set: synthesis, equivalence, and PNR (the command that runs a layout script)
include tools/tools.mk

NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v

ifndef PNR
$(error tools/tools.mk must set PNR, the command that runs a layout script)
endif

export FLOW_DIR PLATFORM_DIR FLOW_SDC NETLIST

COMMON := flow/settings.tcl flow/common.tcl
CONSTRAINTS := $(FLOW_SDC) $(wildcard constraints/*.tcl)

.PHONY: floorplan pdn scan gpl stitch place picture check-floorplan check-floorplan-cases ci FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
gpl: $(FLOW_DIR)/4_gpl.odb
stitch: $(FLOW_DIR)/5_stitch.odb
place: $(FLOW_DIR)/6_place.odb
ci: stitch check-floorplan check-floorplan-cases

# Content sums
# A stage runs again only when the content of one of its inputs changes. Each
# sum file holds the md5 of the stage's inputs, the previous stage's sum
# among them, and is rewritten only when that content differs.
define content_sum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run, timed, with its log in the flow folder
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(PNR) flow/$(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 40 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time
endef

$(FLOW_DIR)/floorplan.sum: $(NETLIST) flow/floorplan.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,floorplan,floorplan.tcl)

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.sum flow/pdn.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sum $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,pdn,pdn.tcl)

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/pdn.sum flow/scan_insert.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan.sum $(FLOW_DIR)/2_pdn.odb
	$(call run_stage,scan,scan_insert.tcl)

$(FLOW_DIR)/gpl.sum: $(FLOW_DIR)/scan.sum flow/global_place.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/4_gpl.odb: $(FLOW_DIR)/gpl.sum $(FLOW_DIR)/3_scan.odb
	$(call run_stage,gpl,global_place.tcl)

$(FLOW_DIR)/stitch.sum: $(FLOW_DIR)/gpl.sum flow/scan_stitch.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/stitch.sum $(FLOW_DIR)/4_gpl.odb
	$(call run_stage,stitch,scan_stitch.tcl)

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/stitch.sum flow/place.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/place.sum $(FLOW_DIR)/5_stitch.odb
	$(call run_stage,place,place.tcl)

# The stitched netlist and chain description come with the stitch stage
$(FLOW_DIR)/5_stitch.v $(FLOW_DIR)/5_stitch.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_stitch.odb
$(FLOW_DIR)/6_place.def: $(FLOW_DIR)/6_place.odb

# Picture of the placed design
picture: doc/images/placement.png
doc/images/placement.png: $(FLOW_DIR)/6_place.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/placement_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture.log 2>&1
	test -s $(PICTURE_DIR)/placement_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/placement_full.png -rd target=$@ \
	  -r scripts/layout_picture.py

# Floorplan and scan targets, on the stitched design
check-floorplan: $(FLOW_DIR)/5_stitch.def $(FLOW_DIR)/scan_chains.txt
	CHECK_DEF=$(FLOW_DIR)/5_stitch.def CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt CHECK_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must reject the bad case kept in tests/cases, under every heading
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-cases:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_DEF=$(BAD_CASE)/bad.def CHECK_CHAINS=$(BAD_CASE)/scan_chains.txt CHECK_SETTINGS=$(BAD_CASE)/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/check_bad_case.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLOW_DIR)/check_bad_case.log
	@for heading in outline utilization macros halos band pins layers chains; do \
	  grep -q "^FAIL $$heading:" $(FLOW_DIR)/check_bad_case.log || { echo "check_floorplan missed the $$heading fault"; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad case under every heading"

FORCE:
