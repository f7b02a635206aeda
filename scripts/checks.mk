# The project's own checks, beside the sign-off command. Included by the Makefile.

include tools/sim.mk
include tools/timer.mk

CHECKS_DIR := build/checks
CHECK_SCRIPTS := scripts/checks
CHECK_CASES := tests/cases/checks
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
OWN_CHECKS := scan_shift reset_x clock_report capture_pulses slvt_share chains utilization
OWN_CHECKS += pdu_latency
OWN_CHECKS += views

.PHONY: own-checks own-checks-eco1 own-checks-lp own-checks-spare own-checks-eco2 own-checks-eco3 check-cases $(addprefix check-,$(subst _,-,$(OWN_CHECKS)))

# Layout under check, release 1.0 unless a target or the command line sets these
CHECK_FLOW = $(FLOW_DIR)
CHECK_CHAINS = $(CHECK_FLOW)/scan_chains.txt
CHECK_FLOORPLAN = $(CHECK_FLOW)/1_floorplan.def
CHECK_FLOORPLAN_REPORTED =
CHECK_DESIGN = design.json
CHECK_SIGNOFF = build/signoff build/signoff_timing build/signoff_full
CHECK_VIEWS = build/views_1.0
CLOCK_SPEF =

# Cell models for gate-level runs, written from the kit at run time
$(CHECK_CELLS): $(CHECK_SCRIPTS)/cell_models.py
	python3 $< --out $@

# Real build
# Each script exits non-zero on any FAIL.
check-scan-shift: $(CHECK_CELLS)
	python3 $(CHECK_SCRIPTS)/scan_shift.py --sim $(SIM) --netlist $(CHECK_FLOW)/final.v --chains $(CHECK_CHAINS) \
	  --cells $(CHECK_CELLS) --work $(CHECKS_DIR)/scan_shift
check-reset-x: $(CHECK_CELLS)
	python3 $(CHECK_SCRIPTS)/reset_x.py --sim $(SIM) --design $(CHECK_DESIGN) --cells $(CHECK_CELLS) \
	  --work $(CHECKS_DIR)/reset_x
check-clock-report:
	python3 $(CHECK_SCRIPTS)/clock_report.py --timer "$(CHECK_TIMER)" --def $(CHECK_FLOW)/final.def \
	  $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF),--signoff $(CHECK_SIGNOFF)) --work $(CHECKS_DIR)/clock_report
check-capture-pulses: $(CHECK_CELLS)
	python3 $(CHECK_SCRIPTS)/capture_pulses.py --sim $(SIM) --timer "$(CAPTURE_TIMER)" --netlist $(CHECK_FLOW)/final.v \
	  --def $(CHECK_FLOW)/final.def --spef $(CHECK_FLOW)/final.spef --cells $(CHECK_CELLS) \
	  --work $(CHECKS_DIR)/capture_pulses
check-slvt-share:
	python3 $(CHECK_SCRIPTS)/slvt_share.py --def $(CHECK_FLOW)/final.def
check-chains:
	python3 $(CHECK_SCRIPTS)/chains.py --netlist $(CHECK_FLOW)/final.v --chains $(CHECK_CHAINS)
check-utilization:
	python3 $(CHECK_SCRIPTS)/utilization.py --def $(CHECK_FLOORPLAN)$(if $(CHECK_FLOORPLAN_REPORTED), --report $(CHECK_FLOORPLAN_REPORTED))
check-pdu-latency: $(CHECK_CELLS)
	python3 $(CHECK_SCRIPTS)/pdu_latency.py --sim $(SIM) --design $(CHECK_DESIGN) --cells $(CHECK_CELLS) \
	  --work $(CHECKS_DIR)/pdu_latency
check-views:
	python3 $(CHECK_SCRIPTS)/views.py --timer "$(VIEWS_TIMER)" --views $(CHECK_VIEWS) --flow $(CHECK_FLOW) \
	  --work $(CHECKS_DIR)/views

# Every own check, each run to its end whatever the others give. The settings are passed
# on, so each check-NAME sees the layout of the target that runs it.
CHECK_SETTINGS = CHECKS_DIR=$(CHECKS_DIR) CHECK_FLOW=$(CHECK_FLOW) CHECK_CHAINS=$(CHECK_CHAINS) \
  CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_FLOORPLAN_REPORTED=$(CHECK_FLOORPLAN_REPORTED) \
  CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SIGNOFF="$(CHECK_SIGNOFF)" CHECK_VIEWS=$(CHECK_VIEWS) CLOCK_SPEF=$(CLOCK_SPEF)
define run_own_checks
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(subst _,-,$(OWN_CHECKS)); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check $(CHECK_SETTINGS) \
	    > $(CHECKS_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  cat $(CHECKS_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
endef

# Release 1.0
own-checks: $(CHECK_CELLS)
	$(run_own_checks)

# ECO 1. The ECO keeps the release floorplan and scan chains, so utilization reads the
# release floorplan DEF.
own-checks-eco1: CHECKS_DIR = build/checks_eco1
own-checks-eco1: CHECK_FLOW = build/eco1/flow
own-checks-eco1: CHECK_FLOORPLAN = $(FLOW_DIR)/1_floorplan.def
own-checks-eco1: CHECK_DESIGN = eco/eco1_design.json
own-checks-eco1: CHECK_SIGNOFF = build/signoff_eco1
own-checks-eco1: CHECK_VIEWS = build/views_1.1
own-checks-eco1:
	$(run_own_checks)

# Release 2.0, ECO 1's function with clock gates, laid out anew in the frozen outline. The
# 48% target belongs to release 1.0's netlist, which sized that outline, so utilization judges
# release 1.0's floorplan and only prints this layout's.
own-checks-lp: CHECKS_DIR = build/checks_lp
own-checks-lp: CHECK_FLOW = build/lp/flow
own-checks-lp: CHECK_FLOORPLAN = $(FLOW_DIR)/1_floorplan.def
own-checks-lp: CHECK_FLOORPLAN_REPORTED = build/lp/flow/1_floorplan.def
own-checks-lp: CHECK_DESIGN = eco/eco1_design.json
own-checks-lp: CHECK_SIGNOFF = build/signoff_lp
own-checks-lp: CHECK_VIEWS = build/views_2.0
own-checks-lp:
	$(run_own_checks)

# Release 2.1, release 2.0's netlist with spare cells, in the same outline. Utilization is reported
# from the spares stage, the first with the spare cells in.
own-checks-spare: CHECKS_DIR = build/checks_spare
own-checks-spare: CHECK_FLOW = build/spare/flow
own-checks-spare: CHECK_FLOORPLAN = $(FLOW_DIR)/1_floorplan.def
own-checks-spare: CHECK_FLOORPLAN_REPORTED = build/spare/flow/3_spares.def
own-checks-spare: CHECK_DESIGN = eco/eco1_design.json
own-checks-spare: CHECK_SIGNOFF = build/signoff_spare
own-checks-spare: CHECK_VIEWS = build/views_2.1
own-checks-spare:
	$(run_own_checks)

# Release 2.2, ECO 2 laid out as release 2.1 was
own-checks-eco2: CHECKS_DIR = build/checks_eco2
own-checks-eco2: CHECK_FLOW = build/eco2/flow
own-checks-eco2: CHECK_FLOORPLAN = $(FLOW_DIR)/1_floorplan.def
own-checks-eco2: CHECK_FLOORPLAN_REPORTED = build/eco2/flow/3_spares.def
own-checks-eco2: CHECK_DESIGN = eco/eco2_design.json
own-checks-eco2: CHECK_SIGNOFF = build/signoff_eco2
own-checks-eco2: CHECK_VIEWS = build/views_2.2
own-checks-eco2:
	$(run_own_checks)

# Release 2.3, ECO 3 laid out as release 2.2 was
own-checks-eco3: CHECKS_DIR = build/checks_eco3
own-checks-eco3: CHECK_FLOW = build/eco3/flow
own-checks-eco3: CHECK_FLOORPLAN = $(FLOW_DIR)/1_floorplan.def
own-checks-eco3: CHECK_FLOORPLAN_REPORTED = build/eco3/flow/3_spares.def
own-checks-eco3: CHECK_DESIGN = eco/eco3_design.json
own-checks-eco3: CHECK_SIGNOFF = build/signoff_eco3
own-checks-eco3: CHECK_VIEWS = build/views
own-checks-eco3:
	$(run_own_checks)

# Bad cases
# The layout cases are placed at run time from the small netlist.
CASES_DIR := $(CHECKS_DIR)/cases
$(CASES_DIR)/bad_block.def: $(CHECK_CASES)/bad_block.v $(CHECK_SCRIPTS)/case_layout.tcl tools/timer.mk
	@mkdir -p $(@D)
	CASE_NETLIST=$< CASE_DEF=$@ $(CHECK_TIMER) -exit -no_splash -threads 1 $(CHECK_SCRIPTS)/case_layout.tcl \
	  > $(CASES_DIR)/case_layout.log 2>&1 || { tail -n 20 $(CASES_DIR)/case_layout.log; rm -f $@; exit 1; }

# Each script must exit non-zero on its case with the named items failing and without a
# crash, so a check that cannot run does not count as one that caught the fault.
CASE_scan_shift := --sim $(SIM) --netlist $(CHECK_CASES)/bad_block.v --chains $(CHECK_CASES)/bad_block_chains.txt \
  --cells $(CHECK_CELLS) --work $(CASES_DIR)/scan_shift
EXPECT_scan_shift := "FAIL scan_shift chain 1:" "PASS scan_shift chain 0:"
CASE_reset_x := --sim $(SIM) --files $(CHECK_CASES)/reset_x_bad.sv --cells $(CHECK_CELLS) --work $(CASES_DIR)/reset_x
EXPECT_reset_x := "FAIL reset_x m_axis_tvalid:" "PASS reset_x s_axis_tready:"
CASE_clock_report := --timer "$(CHECK_TIMER)" --def $(CASES_DIR)/bad_block.def --sdc-dir $(CHECK_CASES)/bad_block_sdc \
  --estimate --work $(CASES_DIR)/clock_report
EXPECT_clock_report := "FAIL clock_report insertion capture clk_core:" "FAIL clock_report skew func clk_sw:" \
  "FAIL clock_report func against capture clk_core:" "FAIL clock_report clock slew shift SS:" \
  "FAIL clock_report gating capture SS u_occ_core select setup:" "PASS clock_report gating capture SS u_occ_core select hold:" \
  "FAIL clock_report gating capture FF u_occ_core enable setup:" "PASS clock_report gating func FF u_occ_sw enable hold:" \
  "FAIL clock_report skew func clk_core:" "FAIL clock_report registers func clk_core:" \
  "PASS clock_report registers func clk_sw:" "FAIL clock_report gating func FF clock gates enable hold:" \
  "PASS clock_report gating func SS clock gates enable setup:" "FAIL clock_report gating shift SS clock gates test enable:" \
  "PASS clock_report gating func SS clock gates test enable:" "FAIL clock_report macro clocks func clk_core:" \
  "PASS clock_report macro clocks func clk_sw:" "FAIL clock_report registers off the controllers:"
CASE_capture_pulses := --sim $(SIM) --netlist $(CHECK_CASES)/bad_block.v --cells $(CHECK_CELLS) --work $(CASES_DIR)/capture_pulses \
  --timer "$(CAPTURE_TIMER)" --def $(CASES_DIR)/bad_block.def --estimate --sdc $(CHECK_CASES)/bad_block_sdc/clocks.tcl
EXPECT_capture_pulses := "FAIL capture_pulses window 0 u_occ_core:" "FAIL capture_pulses window 1 u_occ_sw:" \
  "FAIL capture_pulses SS window 0 u_occ_core:" "FAIL capture_pulses FF window 1 u_occ_sw:" "PASS capture_pulses SS delays:" \
  "FAIL capture_pulses window 0 u_occ_core gated:" "PASS capture_pulses window 2 u_occ_core gated:"
CASE_slvt_share := --def $(CASES_DIR)/bad_block.def
EXPECT_slvt_share := "FAIL slvt_share slvt:"
CASE_chains := --netlist $(CHECK_CASES)/bad_block.v --chains $(CHECK_CASES)/bad_block_chains.txt
EXPECT_chains := "FAIL chains count:" "FAIL chains chain 1:" "FAIL chains balance clk_core:" "PASS chains chain 0:"
CASE_utilization := --def $(CASES_DIR)/bad_block.def
EXPECT_utilization := "FAIL utilization utilization:"
CASE_pdu_latency := --sim $(SIM) --cells $(CHECK_CELLS) --patch $(CHECK_CASES)/pdu_latency_late_write.patch \
  --work $(CASES_DIR)/pdu_latency
EXPECT_pdu_latency := "FAIL pdu_latency one_beat:" "FAIL pdu_latency pdu_252:" "PASS pdu_latency signal_rule:" \
  "PASS pdu_latency assertion:"

# The views case damages copies of the real views at run time, since those are too large to
# keep. Without make views there is nothing to copy, and the case then fails as not run.
VIEWS_CASE := $(CASES_DIR)/views
VIEWS_DAMAGE := tests/cases/views_bad/damage.sed
.PHONY: views-case
views-case:
	@rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)
	@if [ -f $(VIEWS_DIR)/mirandela_pre.lef ]; then \
	  for view in $(VIEWS_DIR)/*; do ln -s "$$(realpath $$view)" $(VIEWS_CASE)/; done; \
	  for view in mirandela_pre.lef mirandela_pre_func.sdc mirandela_pre_func_slow.lib; do \
	    rm $(VIEWS_CASE)/$$view; sed -f $(VIEWS_DAMAGE) $(VIEWS_DIR)/$$view > $(VIEWS_CASE)/$$view; \
	    if cmp -s $(VIEWS_DIR)/$$view $(VIEWS_CASE)/$$view; then \
	      echo "views case: $(VIEWS_DAMAGE) left $$view unchanged"; rm $(VIEWS_CASE)/$$view; \
	    fi; \
	  done; \
	else echo "views case: no views in $(VIEWS_DIR), run make views"; fi

# The abstract comparison's case damages a copy of release 1.1's LEF, which the comparison must
# then tell from the LEF itself. Like the views case it needs routed views, and without them it
# fails as not run.
ABSTRACT_REFERENCE := build/views_1.1/mirandela_pre.lef
ABSTRACT_CASE := $(CASES_DIR)/abstract_bad.lef
ABSTRACT_DAMAGE := tests/cases/abstract_bad/damage.sed
.PHONY: abstracts-case compare-abstracts-case
abstracts-case:
	@mkdir -p $(CASES_DIR) && rm -f $(ABSTRACT_CASE)
	@if [ -f $(ABSTRACT_REFERENCE) ]; then \
	  sed -f $(ABSTRACT_DAMAGE) $(ABSTRACT_REFERENCE) > $(ABSTRACT_CASE); \
	  if cmp -s $(ABSTRACT_REFERENCE) $(ABSTRACT_CASE); then \
	    echo "abstracts case: $(ABSTRACT_DAMAGE) left the LEF unchanged"; rm $(ABSTRACT_CASE); \
	  fi; \
	else echo "abstracts case: no $(ABSTRACT_REFERENCE), run make views-1.1"; fi
CASE_abstracts := $(ABSTRACT_REFERENCE) $(ABSTRACT_CASE)
CASE_SCRIPT_abstracts := scripts/compare_abstracts.py
EXPECT_abstracts := "FAIL abstracts pin names:" "FAIL abstracts pins:" "PASS abstracts size:"
compare-abstracts-case:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-cases CASE_CHECKS=abstracts

# The chain check's order by clock gate is tried on release 2.0's chains, stitched by location,
# with their header claiming the order by gate. Like the views case it needs a routed layout.
GATE_ORDER_REFERENCE := build/lp/flow/scan_chains.txt
GATE_ORDER_CASE := $(CASES_DIR)/chains_by_gate.txt
.PHONY: chains-gate-case
chains-gate-case:
	@mkdir -p $(CASES_DIR) && rm -f $(GATE_ORDER_CASE)
	@if [ -f $(GATE_ORDER_REFERENCE) ]; then \
	  sed 's/stitched by location/stitched by clock gate/' $(GATE_ORDER_REFERENCE) > $(GATE_ORDER_CASE); \
	else echo "chains gate case: no $(GATE_ORDER_REFERENCE), run make lp-gds"; fi
CASE_chains_gate := --netlist build/lp/flow/final.v --chains $(GATE_ORDER_CASE)
CASE_SCRIPT_chains_gate := $(CHECK_SCRIPTS)/chains.py
CASE_VERDICT_chains_gate := chains
EXPECT_chains_gate := "FAIL chains gate order:" "PASS chains chain 0:"

# The capture check's second case has sound controllers and one clock gate that test_mode holds
# open, so only that gate's probe fails. It needs no layout and runs at zero delay.
CASE_capture_gate := --sim $(SIM) --netlist $(CHECK_CASES)/open_gate_block.v --cells $(CHECK_CELLS) \
  --work $(CASES_DIR)/capture_gate --corners none
CASE_SCRIPT_capture_gate := $(CHECK_SCRIPTS)/capture_pulses.py
CASE_VERDICT_capture_gate := capture_pulses
EXPECT_capture_gate := "FAIL capture_pulses window 2 u_occ_core gated:" "PASS capture_pulses window 2 u_occ_core:" \
  "PASS capture_pulses window 0 u_occ_core gated:" "PASS capture_pulses window 1 u_occ_sw:"

# CI has no routed views, so it runs the cases of the other checks alone (CASE_CHECKS). The
# abstracts and gate-order cases go with the views case and the second capture case with the
# first.
CASE_CHECKS ?= $(OWN_CHECKS)
CASE_RUNS = $(filter-out abstracts,$(CASE_CHECKS)) $(if $(filter capture_pulses,$(CASE_CHECKS)),capture_gate) \
  $(if $(filter views abstracts,$(CASE_CHECKS)),abstracts) $(if $(filter views,$(CASE_CHECKS)),chains_gate)
check-cases: $(if $(filter views,$(CASE_RUNS)),views-case chains-gate-case) $(if $(filter abstracts,$(CASE_RUNS)),abstracts-case)
CASE_views := --timer "$(VIEWS_TIMER)" --views $(VIEWS_CASE) --modes func --corners slow --work $(CASES_DIR)/views_work
EXPECT_views := "FAIL views lef pin places:" "FAIL views gds pins:" "FAIL views sdc func reads:" \
  "FAIL views sdc func sources:" "FAIL views timing func slow setup budgets:" "FAIL views timing func slow hold budgets:" \
  "FAIL views lef supply pin access M9:" "FAIL views timing func slow bounds:" \
  "PASS views lef size:" "PASS views lef obstruction M8:" "PASS views insertion func slow clk_sw:"

# A case runs CASE_SCRIPT_NAME (the check's own script unless set) and its lines carry
# CASE_VERDICT_NAME (the case's name unless set)
check-cases: $(CHECK_CELLS) $(CASES_DIR)/bad_block.def
	@failed=""; \
	$(foreach case,$(CASE_RUNS), \
	  log=$(CASES_DIR)/$(case).log; \
	  verdict=$(or $(CASE_VERDICT_$(case)),$(case)); \
	  if python3 $(or $(CASE_SCRIPT_$(case)),$(CHECK_SCRIPTS)/$(case).py) $(CASE_$(case)) > $$log 2>&1; then \
	    echo "$(case) passed its bad case"; failed="$$failed $(case)"; \
	  elif grep -q "^FAIL $$verdict run:" $$log; then \
	    echo "$(case) could not run on its bad case:"; grep "^FAIL $$verdict run:" $$log; failed="$$failed $(case)"; \
	  else \
	    missing=0; \
	    for line in $(EXPECT_$(case)); do grep -qF "$$line" $$log || { echo "$(case): no line '$$line'"; missing=1; }; done; \
	    if [ $$missing -eq 0 ]; then echo "$(case) failed its bad case as expected ($$(grep -c '^FAIL' $$log) FAIL lines)"; \
	    else failed="$$failed $(case)"; fi; \
	  fi;) \
	if [ -n "$$failed" ]; then echo "check-cases: not as expected:$$failed"; exit 1; fi; \
	echo "check-cases: every case failed as expected"
