# mirandela_pre: RTL to GDS and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := place

FLOW_DIR := build/flow
PICTURE_DIR := build/pictures
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_SDC := constraints/flow.sdc

# Tool set: synthesis, equivalence, and PNR (the command that runs a layout script)
include tools/tools.mk
include scripts/checks.mk
include eco/eco1.mk
include lp/lp.mk
include spare/spare.mk
include eco/eco2.mk
include eco/eco3.mk
include scripts/spares.mk
include scripts/power.mk

NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v

ifndef PNR
$(error tools/tools.mk must set PNR, the command that runs a layout script)
endif

export FLOW_DIR PLATFORM_DIR FLOW_SDC NETLIST

COMMON := flow/settings.tcl flow/common.tcl
CONSTRAINTS := $(FLOW_SDC) $(wildcard constraints/*.tcl)

.PHONY: floorplan pdn scan gpl stitch place cts cts-repair global-route route eco gds clocks views picture-eco1 picture-lp picture-spare picture-eco2 picture-eco3 \
  signoff-timing signoff-full picture check-floorplan check-floorplan-cases ci ci-signoff ci-cases ci-early placement-gate placement-gate-case signoff FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
gpl: $(FLOW_DIR)/4_gpl.odb
stitch: $(FLOW_DIR)/5_stitch.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
cts-repair: $(FLOW_DIR)/8_cts_repair.odb
global-route: $(FLOW_DIR)/9_global_route.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_PREPARE) || { echo "ci: prepare failed"; exit 1; }; \
	echo "ci: prepare $$(( $$(date +%s) - start )) s"
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/times.txt; pids=""; \
	for job in $(CI_JOBS); do \
	  ( start=$$(date +%s); $(MAKE) --no-print-directory $$job > $(CI_DIR)/$$job.log 2>&1; status=$$?; \
	    echo "ci: $$job $$(( $$(date +%s) - start )) s, exit $$status" >> $(CI_DIR)/times.txt; exit $$status ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(CI_JOBS); do echo "== $$job"; cat $(CI_DIR)/$$job.log; done; \
	cat $(CI_DIR)/times.txt; exit $$status
equivalence-placed: $(FLOW_DIR)/5_stitch.v

# Content sums
# A stage runs again only when the content of one of its inputs changes. Each
# sum file holds the md5 of the stage's inputs, the previous stage's sum
# among them, and is rewritten only when that content differs.
# The new sum goes to a file named by the shell's process, so that makes that run side by
# side (make signoff writes four releases' views at once, and each checks the shared sums)
# never take each other's file; the rename is atomic.
define content_sum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; md5sum $(filter-out FORCE,$^) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Stage run, timed, with its log in the flow folder
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(PNR) flow/$(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 40 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time
endef

# FLOORPLAN_PINS_DEF, if set, is a DEF whose pins the floorplan copies
FLOORPLAN_PINS_DEF ?=
export FLOORPLAN_PINS_DEF
$(FLOW_DIR)/floorplan.sum: $(NETLIST) flow/floorplan.tcl $(COMMON) $(FLOORPLAN_PINS_DEF) FORCE
	$(content_sum)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,floorplan,floorplan.tcl)

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb ;

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.sum flow/pdn.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sum $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,pdn,pdn.tcl)

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/pdn.sum flow/scan_insert.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan.sum $(FLOW_DIR)/2_pdn.odb
	$(call run_stage,scan,scan_insert.tcl)

# SPARE_GRID, if set, names the grid of spare-cell groups that a stage of its own places
# before global placement. SCAN_ORDER is location (by default) or gate.
SPARE_GRID ?=
SCAN_ORDER ?=
export SPARE_GRID SCAN_ORDER
ifneq ($(SPARE_GRID),)
$(FLOW_DIR)/spares.sum: $(FLOW_DIR)/scan.sum flow/spares.tcl $(SPARE_GRID) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/3_spares.odb: $(FLOW_DIR)/spares.sum $(FLOW_DIR)/3_scan.odb
	$(call run_stage,spares,spares.tcl)
GPL_FROM := spares
else
GPL_FROM := scan
endif

$(FLOW_DIR)/gpl.sum: $(FLOW_DIR)/$(GPL_FROM).sum flow/global_place.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/4_gpl.odb: $(FLOW_DIR)/gpl.sum $(FLOW_DIR)/3_$(GPL_FROM).odb
	$(call run_stage,gpl,global_place.tcl)

# A scan order other than the default is written to a file of its own, so that a change
# of order reruns the stitch
$(FLOW_DIR)/scan_order.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; echo "$(SCAN_ORDER)" > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(FLOW_DIR)/stitch.sum: $(FLOW_DIR)/gpl.sum flow/scan_stitch.tcl $(COMMON) $(if $(SCAN_ORDER),$(FLOW_DIR)/scan_order.txt) FORCE
	$(content_sum)
$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/stitch.sum $(FLOW_DIR)/4_gpl.odb
	$(call run_stage,stitch,scan_stitch.tcl)

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/stitch.sum flow/place.tcl $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/place.sum $(FLOW_DIR)/5_stitch.odb
	$(call run_stage,place,place.tcl)

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/place.sum flow/cts.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.sum $(FLOW_DIR)/6_place.odb
	$(call run_stage,cts,cts.tcl)

$(FLOW_DIR)/cts_repair.sum: $(FLOW_DIR)/cts.sum flow/cts_repair.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/8_cts_repair.odb: $(FLOW_DIR)/cts_repair.sum $(FLOW_DIR)/7_cts.odb
	$(call run_stage,cts_repair,cts_repair.tcl)

$(FLOW_DIR)/global_route.sum: $(FLOW_DIR)/cts_repair.sum flow/global_route.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/global_route.sum $(FLOW_DIR)/8_cts_repair.odb
	$(call run_stage,global_route,global_route.tcl)

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/global_route.sum flow/detail_route.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/route.sum $(FLOW_DIR)/9_global_route.odb
	$(call run_stage,route,detail_route.tcl)

# The ECO stage repairs what the extracted wires show on the routed database and reroutes
# the nets around the new cells.
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.sum flow/eco.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.sum $(FLOW_DIR)/10_route.odb
	$(call run_stage,eco,eco.tcl)
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# GDS
# KLayout streams the routed DEF with the kit's cell layouts. The macros have no layout in
# the kit and stay black boxes.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(1) flow folder with final.def, written to final.gds there
define gds_merge
	@echo "== gds"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" \
	  -rd def_file=$(1)/final.def -rd top_name=mirandela_pre -rd cell_gds="$(KIT_GDS)" \
	  -rd allow_empty='fake.*' -rd out_file=$(1)/final.gds -r flow/gds_merge.py > $(1)/gds.log 2>&1 \
	  || { rm -f $(1)/final.gds; tail -n 20 $(1)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(1)/gds.time
endef
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds_merge.py
	$(call gds_merge,$(FLOW_DIR))

# Clock reports of the routed layout, one session a mode, and the largest difference
# between functional and capture insertion at any flop
CLOCK_MODES := func shift capture
clocks: $(foreach mode,$(CLOCK_MODES),$(FLOW_DIR)/clock_$(mode).rpt)
	@awk 'FNR == 1 { file++ } file == 1 { late[$$1] = $$3; next } ($$1 in late) { d = $$3 - late[$$1]; if (d < 0) d = -d; if (d > most) most = d } \
	  END { printf "func against capture insertion: largest difference %.1f ps, limit 20 ps\n", most; exit most > 20 }' \
	  $(FLOW_DIR)/clock_func.tsv $(FLOW_DIR)/clock_capture.tsv
$(FLOW_DIR)/clock_%.rpt: $(FLOW_DIR)/final.odb flow/clock_report.tcl
	CLOCK_MODE=$* CLOCK_STAGE=final $(PNR) flow/clock_report.tcl > $(FLOW_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/clock_$*.log; exit 1; }
	@cat $@

# Hand-off views
# Each mode's constraints are written as the final layout resolves them, and the timing
# models are written from a copy without set_driving_cell and with the model's own
# exceptions (flow/views_sdc.tcl), one session a corner. They come from the newest
# release, 2.3 (make views-1.0, views-1.1, views-2.0, views-2.1 and views-2.2 write the older
# releases' into build/views_1.0, build/views_1.1, build/views_2.0, build/views_2.1 and
# build/views_2.2).
VIEWS_DIR ?= build/views
VIEW_FLOW ?= $(ECO3_FLOW)
VIEW_MODES := func shift capture
VIEW_CORNERS := slow typical fast
export VIEWS_DIR
.PHONY: views-1.0 views-1.1 views-2.0 views-2.1 views-2.2 compare-abstracts
views-1.0:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(FLOW_DIR) VIEWS_DIR=build/views_1.0
views-1.1:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(ECO1_FLOW) VIEWS_DIR=build/views_1.1
views-2.0:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(LP_FLOW) VIEWS_DIR=build/views_2.0
views-2.1:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(SPARE_FLOW) VIEWS_DIR=build/views_2.1
views-2.2:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(ECO2_FLOW) VIEWS_DIR=build/views_2.2

# Releases 2.0 to 2.3 keep release 1.1's abstract: the LEFs pin by pin, each release against
# the one before
compare-abstracts:
	python3 scripts/compare_abstracts.py build/views_1.1/mirandela_pre.lef build/views_2.0/mirandela_pre.lef
	python3 scripts/compare_abstracts.py build/views_2.0/mirandela_pre.lef build/views_2.1/mirandela_pre.lef
	python3 scripts/compare_abstracts.py build/views_2.1/mirandela_pre.lef build/views_2.2/mirandela_pre.lef
	python3 scripts/compare_abstracts.py build/views_2.2/mirandela_pre.lef $(VIEWS_DIR)/mirandela_pre.lef
# The newest release's views build its layout first; the older releases' are built by their
# own targets
ifeq ($(VIEW_FLOW),$(ECO3_FLOW))
views: eco3-gds
endif
ifeq ($(VIEW_FLOW),$(ECO2_FLOW))
views: eco2-gds
endif
ifeq ($(VIEW_FLOW),$(SPARE_FLOW))
views: spare-gds
endif
views: $(VIEW_FLOW)/final.odb $(VIEW_FLOW)/final.gds flow/views.tcl flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "== views from $(VIEW_FLOW)"
	@for mode in $(VIEW_MODES); do \
	  FLOW_DIR=$(VIEW_FLOW) VIEW_MODE=$$mode $(PNR) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_DIR=$(VIEW_FLOW) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR) flow/views.tcl \
	      > $(VIEWS_DIR)/model_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(VIEW_FLOW)/final.gds $(VIEW_FLOW)/final.v $(VIEW_FLOW)/final.spef $(VIEW_FLOW)/scan_chains.txt $(VIEWS_DIR)/
	@ls $(VIEWS_DIR) | grep -v '\.log$$'

# Sign-off of the routed layout: timing alone between layouts, the whole run at the end
SIGNOFF_CONFIG := signoff/mirandela_pre.toml
ECO1_CONFIG := signoff/mirandela_pre_eco1.toml
LP_CONFIG := signoff/mirandela_pre_lp.toml
SPARE_CONFIG := signoff/mirandela_pre_spare.toml
ECO2_CONFIG := signoff/mirandela_pre_eco2.toml
ECO3_CONFIG := signoff/mirandela_pre_eco3.toml

# Everything from the checkout to GDS for releases 1.0 to 2.3, the views of each (side by
# side, one session a mode and corner each), then the whole sign-off of each, the own checks
# on each layout and its views, and the abstracts compared. Two whole sign-offs at a time keep
# the memory within the machine's: releases 1.0 and 1.1 first, then 2.0 and 2.1 beside the own
# checks of the first two, then 2.2 beside the own checks of 2.0 and 2.1, then 2.3 beside the
# own checks of 2.2, then the own checks of 2.3. The floorplan check's spares items run on the
# routed layouts of 2.1, 2.2 and 2.3. With --release, release 2.3's DRC runs again with four
# further draws of sampled windows. Logs are in build/. ECO1_SIGNOFF_ARGS, LP_SIGNOFF_ARGS,
# SPARE_SIGNOFF_ARGS, ECO2_SIGNOFF_ARGS and ECO3_SIGNOFF_ARGS add to one configuration's run.
SIGNOFF_ARGS ?=
ECO1_SIGNOFF_ARGS ?=
LP_SIGNOFF_ARGS ?=
SPARE_SIGNOFF_ARGS ?=
ECO2_SIGNOFF_ARGS ?=
ECO3_SIGNOFF_ARGS ?=
DRC_SEEDS := 1 2 3 4
signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.gds lp-gds spare-gds eco2-gds eco3-gds
	@echo "== views of the six releases"
	@$(MAKE) --no-print-directory views-1.0 > build/views_1.0.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory views-1.1 > build/views_1.1.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory views-2.0 > build/views_2.0.log 2>&1 & third=$$!; \
	$(MAKE) --no-print-directory views-2.1 > build/views_2.1.log 2>&1 & fourth=$$!; \
	$(MAKE) --no-print-directory views-2.2 > build/views_2.2.log 2>&1 & fifth=$$!; \
	$(MAKE) --no-print-directory views > build/views.log 2>&1; sixth=$$?; \
	wait $$first; first=$$?; wait $$second; second=$$?; wait $$third; third=$$?; wait $$fourth; fourth=$$?; \
	wait $$fifth; fifth=$$?; \
	tail -n 3 build/views_1.0.log build/views_1.1.log build/views_2.0.log build/views_2.1.log build/views_2.2.log build/views.log; \
	test $$first -eq 0 && test $$second -eq 0 && test $$third -eq 0 && test $$fourth -eq 0 && test $$fifth -eq 0 \
	  && test $$sixth -eq 0
	@echo "== sign-off of $(SIGNOFF_CONFIG) and $(ECO1_CONFIG)"
	@signoff run $(SIGNOFF_CONFIG) -j 7 $(SIGNOFF_ARGS) --out build/signoff > build/signoff.log 2>&1 & first=$$!; \
	signoff run $(ECO1_CONFIG) -j 7 $(SIGNOFF_ARGS) $(ECO1_SIGNOFF_ARGS) --out build/signoff_eco1 > build/signoff_eco1.log 2>&1; \
	second=$$?; wait $$first; first=$$?; \
	cat build/signoff.log build/signoff_eco1.log; test $$first -eq 0 && test $$second -eq 0
	@echo "== sign-off of $(LP_CONFIG) and $(SPARE_CONFIG), and the own checks of releases 1.0 and 1.1"
	@$(MAKE) --no-print-directory own-checks > build/own_checks.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory own-checks-eco1 > build/own_checks_eco1.log 2>&1 & second=$$!; \
	signoff run $(LP_CONFIG) -j 6 $(SIGNOFF_ARGS) $(LP_SIGNOFF_ARGS) --out build/signoff_lp > build/signoff_lp.log 2>&1 & third=$$!; \
	signoff run $(SPARE_CONFIG) -j 6 $(SIGNOFF_ARGS) $(SPARE_SIGNOFF_ARGS) --out build/signoff_spare > build/signoff_spare.log 2>&1; \
	fourth=$$?; wait $$first; first=$$?; wait $$second; second=$$?; wait $$third; third=$$?; \
	cat build/signoff_lp.log build/signoff_spare.log build/own_checks.log build/own_checks_eco1.log; \
	test $$first -eq 0 && test $$second -eq 0 && test $$third -eq 0 && test $$fourth -eq 0
	@echo "== sign-off of $(ECO2_CONFIG), and the own checks of releases 2.0 and 2.1"
	@$(MAKE) --no-print-directory own-checks-lp > build/own_checks_lp.log 2>&1 & first=$$!; \
	{ $(MAKE) --no-print-directory own-checks-spare && $(MAKE) --no-print-directory check-floorplan-spares-final; } \
	  > build/own_checks_spare.log 2>&1 & second=$$!; \
	signoff run $(ECO2_CONFIG) -j 9 $(SIGNOFF_ARGS) $(ECO2_SIGNOFF_ARGS) --out build/signoff_eco2 > build/signoff_eco2.log 2>&1; \
	third=$$?; wait $$first; first=$$?; wait $$second; second=$$?; \
	cat build/signoff_eco2.log build/own_checks_lp.log build/own_checks_spare.log; \
	test $$first -eq 0 && test $$second -eq 0 && test $$third -eq 0
	@echo "== sign-off of $(ECO3_CONFIG), and the own checks of release 2.2"
	@{ $(MAKE) --no-print-directory own-checks-eco2 && $(MAKE) --no-print-directory check-floorplan-spares-final SPARE_FLOW=$(ECO2_FLOW) SPARE_GRID_FILE=$(ECO2_GRID_FILE); } \
	  > build/own_checks_eco2.log 2>&1 & first=$$!; \
	signoff run $(ECO3_CONFIG) -j 9 $(SIGNOFF_ARGS) $(ECO3_SIGNOFF_ARGS) --out build/signoff_eco3 > build/signoff_eco3.log 2>&1; \
	second=$$?; wait $$first; first=$$?; \
	cat build/signoff_eco3.log build/own_checks_eco2.log; \
	test $$first -eq 0 && test $$second -eq 0
	@echo "== own checks of release 2.3$(if $(findstring --release,$(SIGNOFF_ARGS)),$(comma) and its DRC on four more draws)"
	@{ $(MAKE) --no-print-directory own-checks-eco3 && $(MAKE) --no-print-directory check-floorplan-spares-final SPARE_FLOW=$(ECO3_FLOW) SPARE_GRID_FILE=$(ECO3_GRID_FILE); } \
	  > build/own_checks_eco3.log 2>&1 & first=$$!; \
	$(if $(findstring --release,$(SIGNOFF_ARGS)),$(MAKE) --no-print-directory eco3-drc-seeds > build/drc_seeds.log 2>&1; second=$$?;,second=0;) \
	wait $$first; first=$$?; cat build/own_checks_eco3.log; \
	$(if $(findstring --release,$(SIGNOFF_ARGS)),cat build/drc_seeds.log;) \
	test $$first -eq 0 && test $$second -eq 0
	$(MAKE) --no-print-directory compare-abstracts

# Further draws of the sampled DRC windows of one release, all at once on three cores each; a
# draw passes only with its drc check passed. Releases 2.1 and 2.2 had theirs drawn at their release.
define drc_seeds
	@pids=""; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(1) -j 3 --only drc --seed $$seed --out build/signoff_$(2)_drc_$$seed \
	    > build/signoff_$(2)_drc_$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(DRC_SEEDS); do \
	  echo "== drc, draw $$seed"; grep -E "drc|markers|windows" build/signoff_$(2)_drc_$$seed.log; \
	  grep -q "^PASS  drc" build/signoff_$(2)_drc_$$seed.log || status=1; \
	done; \
	exit $$status
endef
.PHONY: spare-drc-seeds eco2-drc-seeds eco3-drc-seeds
spare-drc-seeds:
	$(call drc_seeds,$(SPARE_CONFIG),spare)
eco2-drc-seeds:
	$(call drc_seeds,$(ECO2_CONFIG),eco2)
eco3-drc-seeds:
	$(call drc_seeds,$(ECO3_CONFIG),eco3)

# Continuous integration: sources, bench, coverage and mutants, then the flow
# through global placement with its gate, equivalence of the stitched netlist,
# the early sign-off on the placed DEF and the floorplan and own-check cases
CI_DIR := build/ci
# CI builds what its jobs share first (release 1.0 to GDS, the patched sources, release 2.0's
# netlist, the cell models), one make at a time, so that the jobs side by side only check
# those stages' content sums (review row S17). The jobs then run at once, each with its log
# in the CI folder, and the times of each are printed at the end.
CI_PREPARE := $(FLOW_DIR)/final.gds eco1-sources eco2-sources eco3-sources $(LP_NETLIST) $(CHECK_CELLS)
CI_JOBS := ci-signoff ci-flow ci-eco1 ci-lp ci-spare ci-eco2 ci-eco3
.PHONY: ci-flow
ci-flow: placement-gate placement-gate-case equivalence-placed ci-early check-floorplan check-floorplan-cases ci-cases
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

# ECO 1: the patched sources against the lock and the bench, then the release layout
# through the ECO stage and equivalence of the ECO's routed netlist with the patched RTL
.PHONY: ci-eco1
# The sign-off's bench runs beside the layout work, its log in the CI folder.
ci-eco1: eco1-sources
	@mkdir -p $(CI_DIR)
	@signoff run $(ECO1_CONFIG) -j 6 --only lock,design,bench --out $(CI_DIR)/signoff_eco1 > $(CI_DIR)/signoff_eco1.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory eco1-gds && $(MAKE) --no-print-directory eco1-equivalence; status=$$?; \
	wait $$bench; bench_status=$$?; cat $(CI_DIR)/signoff_eco1.log; \
	test $$status -eq 0 && test $$bench_status -eq 0
# Release 2.0: the same sources against its own configuration, then its synthesis with clock
# gates, its flow through placement with the placement gate, equivalence of the stitched
# netlist (clock gates' test enables on scan_en, held off) and the abstract comparison's case
.PHONY: ci-lp
ci-lp: eco1-sources
	@mkdir -p $(CI_DIR)
	@signoff run $(LP_CONFIG) -j 6 --only lock,design,bench --out $(CI_DIR)/signoff_lp > $(CI_DIR)/signoff_lp.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory lp-place && $(LP_MAKE) placement-gate && $(MAKE) --no-print-directory lp-equivalence-placed; \
	status=$$?; wait $$bench; bench_status=$$?; cat $(CI_DIR)/signoff_lp.log; \
	test $$status -eq 0 && test $$bench_status -eq 0
# Release 2.1: its own configuration's lock and sources (its testbench is release 2.0's, which
# ci-lp runs), then the flow with spare cells through placement with the placement gate, the
# floorplan check with its spares items and their bad case, equivalence of the stitched
# netlist with its spare cells, and the early sign-off on the stitched DEF
.PHONY: ci-spare
ci-spare: eco1-sources
	@mkdir -p $(CI_DIR)
	@signoff run $(SPARE_CONFIG) -j 4 --only lock,design --out $(CI_DIR)/signoff_spare > $(CI_DIR)/signoff_spare.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory spare-place && $(SPARE_MAKE) placement-gate && $(MAKE) --no-print-directory check-floorplan-spares \
	  && $(MAKE) --no-print-directory check-floorplan-spares-case && $(MAKE) --no-print-directory spare-equivalence-placed \
	  && signoff run $(SPARE_CONFIG) --early $(SPARE_FLOW)/5_stitch.def --out $(CI_DIR)/early_spare; \
	status=$$?; wait $$bench; bench_status=$$?; cat $(CI_DIR)/signoff_spare.log; \
	test $$status -eq 0 && test $$bench_status -eq 0
# Release 2.2: its own configuration's lock, sources and testbench (ECO 2's test among its runs),
# then its flow through placement with the placement gate, the floorplan check with its spares
# items, equivalence of the stitched netlist with the patched RTL, and the early sign-off
.PHONY: ci-eco2
ci-eco2: eco2-sources
	@mkdir -p $(CI_DIR)
	@signoff run $(ECO2_CONFIG) -j 4 --only lock,design,bench --out $(CI_DIR)/signoff_eco2 > $(CI_DIR)/signoff_eco2.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory eco2-place && $(ECO2_MAKE) placement-gate \
	  && $(MAKE) --no-print-directory check-floorplan-spares SPARE_FLOW=$(ECO2_FLOW) SPARE_GRID_FILE=$(ECO2_GRID_FILE) \
	  && $(MAKE) --no-print-directory eco2-equivalence-placed \
	  && signoff run $(ECO2_CONFIG) --early $(ECO2_FLOW)/5_stitch.def --out $(CI_DIR)/early_eco2; \
	status=$$?; wait $$bench; bench_status=$$?; cat $(CI_DIR)/signoff_eco2.log; \
	test $$status -eq 0 && test $$bench_status -eq 0
# Release 2.3, as release 2.2: ECO 3's tests among the bench's runs, then the flow through
# placement with its gate, the spares items, the early sign-off, and equivalence, whose first
# step (the sign-off's rtl check) needs the routed layout
.PHONY: ci-eco3
ci-eco3: eco3-sources
	@mkdir -p $(CI_DIR)
	@signoff run $(ECO3_CONFIG) -j 4 --only lock,design,bench --out $(CI_DIR)/signoff_eco3 > $(CI_DIR)/signoff_eco3.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory eco3-place && $(ECO3_MAKE) placement-gate \
	  && $(MAKE) --no-print-directory check-floorplan-spares SPARE_FLOW=$(ECO3_FLOW) SPARE_GRID_FILE=$(ECO3_GRID_FILE) \
	  && signoff run $(ECO3_CONFIG) --early $(ECO3_FLOW)/5_stitch.def --out $(CI_DIR)/early_eco3 \
	  && $(MAKE) --no-print-directory eco3-equivalence-placed; \
	status=$$?; wait $$bench; bench_status=$$?; cat $(CI_DIR)/signoff_eco3.log; \
	test $$status -eq 0 && test $$bench_status -eq 0
ci-early: $(FLOW_DIR)/5_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_stitch.def --out $(CI_DIR)/early

# Every own check on its bad case, except the views check, whose case needs the routed views
ci-cases:
	$(MAKE) --no-print-directory check-cases CASE_CHECKS="$(filter-out views,$(OWN_CHECKS))"

# Gate on the globally placed design. Empty constraint queries are only
# warnings to the timer, so its log is searched for them too.
EMPTY_QUERY := ^\[WARNING STA-[0-9]+\].*(not found|does nothing)
placement-gate: $(FLOW_DIR)/4_gpl.odb
	@$(PNR) flow/placement_gate.tcl > $(FLOW_DIR)/placement_gate.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|^  ' $(FLOW_DIR)/placement_gate.log; \
	if grep -E '$(EMPTY_QUERY)' $(FLOW_DIR)/placement_gate.log; then echo "FAIL sdc: constraint queries matched nothing"; exit 1; fi; \
	exit $$status

GATE_CASE := tests/cases/placement_gate_bad
placement-gate-case: $(FLOW_DIR)/4_gpl.odb
	@GATE_DAMAGE=$(GATE_CASE)/damage.tcl FLOW_SDC=$(GATE_CASE)/bad.sdc \
	  $(PNR) flow/placement_gate.tcl > $(FLOW_DIR)/placement_gate_case.log 2>&1 \
	  && { echo "the placement gate passed its bad case"; exit 1; } || true
	@grep -qE '$(EMPTY_QUERY)' $(FLOW_DIR)/placement_gate_case.log || { echo "gate case: empty queries not seen"; exit 1; }
	@for heading in endpoints macro supplies; do \
	  grep -q "^FAIL $$heading" $(FLOW_DIR)/placement_gate_case.log || { echo "gate case: no $$heading failure"; exit 1; }; \
	done
	@echo "the placement gate rejected its bad case under every heading"
signoff-timing: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff_timing
signoff-full: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full

# The stitched netlist and chain description come with the stitch stage
$(FLOW_DIR)/5_stitch.v $(FLOW_DIR)/5_stitch.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_stitch.odb ;

# Picture of the routed design
picture: doc/images/layout.png
doc/images/layout.png: $(FLOW_DIR)/final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture.log 2>&1
	test -s $(PICTURE_DIR)/layout_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/layout_full.png -rd target=$@ \
	  -r scripts/layout_picture.py

# The ECO's layout, its new cells in red
picture-eco1: doc/images/layout_eco1.png
doc/images/layout_eco1.png: $(ECO1_FLOW)/final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/layout_eco1_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture_eco1.log 2>&1
	test -s $(PICTURE_DIR)/layout_eco1_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/layout_eco1_full.png -rd target=$@ \
	  -rd marks=$< -rd mark_name=eco1_ -r scripts/layout_picture.py

# Release 2.0's layout, its clock gates in red
picture-lp: doc/images/layout_lp.png
doc/images/layout_lp.png: $(LP_FLOW)/final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/layout_lp_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture_lp.log 2>&1
	test -s $(PICTURE_DIR)/layout_lp_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/layout_lp_full.png -rd target=$@ \
	  -rd marks=$< -rd mark_name='clockgate$$' -r scripts/layout_picture.py

# Release 2.1's layout, its spare cells in red
picture-spare: doc/images/layout_spare.png
doc/images/layout_spare.png: $(SPARE_FLOW)/final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/layout_spare_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture_spare.log 2>&1
	test -s $(PICTURE_DIR)/layout_spare_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/layout_spare_full.png -rd target=$@ \
	  -rd marks=$< -rd mark_name=spare_g -r scripts/layout_picture.py

# Release 2.2 with ECO 2's registers in red: the copy fill in the lookup and the fill item in
# the unpacker
ECO2_MARKS := u_lookup\/fill_,u_lookup\/pdu_header,u_lookup\/pdu_length,u_lookup\/pdu_counted,u_unpacker\/fill_,u_unpacker\/copies_lost
picture-eco2: doc/images/layout_eco2.png
doc/images/layout_eco2.png: $(ECO2_FLOW)/final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/layout_eco2_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture_eco2.log 2>&1
	test -s $(PICTURE_DIR)/layout_eco2_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/layout_eco2_full.png -rd target=$@ \
	  -rd marks=$< -rd 'mark_name=$(ECO2_MARKS)' -r scripts/layout_picture.py

# Release 2.3 with ECO 3's registers in red: the stale marks of the items in the unpacker's
# cycles 2 and 3 and the lookup's cycles 5 and 6, and of the first-pass report
ECO3_MARKS := u_lookup\/done_stale,u_lookup\/stage5\[0\],u_lookup\/stage6\[0\],u_unpacker\/pdu_stale,u_unpacker\/stage2\[0\],u_unpacker\/stage3\[0\]
picture-eco3: doc/images/layout_eco3.png
doc/images/layout_eco3.png: $(ECO3_FLOW)/final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(PICTURE_DIR) $(@D)
	LAYOUT_DEF=$< PICTURE=$(abspath $(PICTURE_DIR))/layout_eco3_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_DIR)/picture_eco3.log 2>&1
	test -s $(PICTURE_DIR)/layout_eco3_full.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PICTURE_DIR)/layout_eco3_full.png -rd target=$@ \
	  -rd marks=$< -rd 'mark_name=$(ECO3_MARKS)' -r scripts/layout_picture.py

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
