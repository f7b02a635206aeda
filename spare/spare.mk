# Release 2.1: release 2.0's synthesized netlist, with the same clock gates, laid out anew in
# the same outline, ports, pins and pin order, with spare-cell groups on a grid and the scan
# chains ordered by clock gate. Included by the Makefile after lp/lp.mk, whose netlist it takes.

SPARE_DIR := build/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_GRID_FILE := flow/spare_grid.tsv

# The groups' sites and flop domains come from release 2.0's placement. The grid is
# committed, so a clean checkout does not need release 2.0 built to lay out release 2.1.
.PHONY: spare-grid spare-place spare-cts spare-global-route spare-gds
spare-grid: $(LP_FLOW)/6_place.def
	python3 scripts/spare_grid.py --def $< --settings flow/settings.tcl --out $(SPARE_GRID_FILE)

SPARE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SPARE_FLOW) NETLIST=$(LP_NETLIST) FLOORPLAN_PINS_DEF=$(LP_PINS_DEF) \
  SPARE_GRID=$(SPARE_GRID_FILE) SCAN_ORDER=gate
spare-place: $(LP_NETLIST) $(LP_PINS_DEF)
	$(SPARE_MAKE) place
spare-cts: $(LP_NETLIST) $(LP_PINS_DEF)
	$(SPARE_MAKE) cts-repair
spare-global-route: $(LP_NETLIST) $(LP_PINS_DEF)
	$(SPARE_MAKE) global-route
spare-gds: $(LP_NETLIST) $(LP_PINS_DEF)
	$(SPARE_MAKE) gds

# Trial: four groups (tests/cases/spares/trial_grid.tsv) put among release 2.0's placed cells,
# each spare flop at the end of a chain of its domain, then release 2.0's stages from the
# tree to GDS, so that sign-off can be tried on spare cells before release 2.1 is laid out
# (signoff run signoff/mirandela_pre_spare.toml -D release=build/spare/trial).
SPARE_TRIAL := $(SPARE_DIR)/trial/flow
SPARE_TRIAL_STAGES := cts cts_repair global_route detail_route eco
.PHONY: spare-trial
spare-trial:
	@test -f $(LP_FLOW)/6_place.odb || { echo "spare-trial needs release 2.0's placement: make lp-place"; exit 1; }
	@rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)
	cp $(LP_FLOW)/6_place.odb $(LP_FLOW)/scan_chains.txt $(SPARE_TRIAL)/
	FLOW_DIR=$(SPARE_TRIAL) SPARE_FROM=6_place SPARE_TO=6_place SPARE_GRID=tests/cases/spares/trial_grid.tsv \
	  $(PNR) flow/spare_trial.tcl > $(SPARE_TRIAL)/spares.log 2>&1 || { tail -n 20 $(SPARE_TRIAL)/spares.log; exit 1; }
	@grep -E '^(Spare groups|chain|spare flops)' $(SPARE_TRIAL)/spares.log
	@for stage in $(SPARE_TRIAL_STAGES); do \
	  echo "== $$stage"; \
	  FLOW_DIR=$(SPARE_TRIAL) $(PNR) flow/$$stage.tcl > $(SPARE_TRIAL)/$$stage.log 2>&1 || { tail -n 40 $(SPARE_TRIAL)/$$stage.log; exit 1; }; \
	done
	$(call gds_merge,$(SPARE_TRIAL))

# Equivalence of the stitched netlist with the patched RTL, scan held off. The spare cells are
# left out of a copy of the netlist, each spare flop bypassed on its chain: with their 164
# flops in, the proof was still searching after 20 minutes, and without them it takes half
# a minute. The sign-off's equiv check proves the routed netlist with its spares.
SPARE_FUNCTION := $(SPARE_DIR)/function/5_stitch.v
.PHONY: spare-equivalence-placed
spare-equivalence-placed: $(LP_NETLIST) $(ECO1_DIR)/rtl.f $(LP_PINS_DEF)
	$(SPARE_MAKE) $(SPARE_FLOW)/5_stitch.v
	@mkdir -p $(dir $(SPARE_FUNCTION))
	python3 scripts/netlist_without_spares.py $(SPARE_FLOW)/5_stitch.v $(SPARE_FUNCTION)
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-placed SYNTH_LIST=$(ECO1_DIR)/rtl.f SYNTH_DIR=$(LP_SYNTH) \
	  SYNTH_GATING="$(LP_SYNTH_GATING)" EQUIV_DIR=$(SPARE_DIR)/equivalence PLACED_NETLIST=$(SPARE_FUNCTION)

# Release 2.1's gates against their registers, hold buffers by class, macro clocks
.PHONY: spare-report-gates
spare-report-gates:
	python3 scripts/report_gates.py --def $(SPARE_FLOW)/final.def

# Clock tree buffers of releases 2.0 and 2.1 by domain, trunk and leaves, and what each leaf drives.
# CLOCK_LEAVES_EXTRA adds LABEL=DEF pairs, such as a saved layout of an earlier run.
CLOCK_LEAVES_EXTRA ?=
.PHONY: spare-report-clock-leaves
spare-report-clock-leaves:
	python3 scripts/clock_leaves.py release_2.0=$(LP_DIR)/flow/final.def $(CLOCK_LEAVES_EXTRA) release_2.1=$(SPARE_FLOW)/final.def
