# Release 2.0: release 1.1's function (the frozen RTL with eco/eco1_rtl.patch) synthesized
# again with clock gates in place of enable multiplexers and laid out anew in the same
# outline, with the same ports, pins and pin order. Included by the Makefile after the
# flow rules and ECO 1's, whose patched copy of the sources it reads.

LP_DIR := build/lp
LP_SYNTH := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH)/$(SYNTH_TOP).v
LP_FLOW := $(LP_DIR)/flow

# Synthesis of the patched RTL with clock gates (LP_SYNTH_GATING in tools/tools.mk).
# It reads only the patched RTL, so a bench change leaves it alone.
$(LP_DIR)/synth.sum: $(ECO1_DIR)/rtl_sources.sum eco/eco1_design.json tools/synth.tcl tools/tools.mk \
  $(wildcard constraints/*.sdc constraints/*.tcl) FORCE
	$(content_sum)
$(LP_NETLIST): $(LP_DIR)/synth.sum $(ECO1_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk synth SYNTH_DIR=$(LP_SYNTH) SYNTH_LIST=$(ECO1_DIR)/rtl.f \
	  SYNTH_GATING="$(LP_SYNTH_GATING)"
	@touch $@

# The flow of release 1.0, stage by stage, in its own folder. The pins are release 1.0's,
# which release 1.1 kept, copied from its floorplan.
LP_PINS_DEF := $(FLOW_DIR)/1_floorplan.def
LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW) NETLIST=$(LP_NETLIST) FLOORPLAN_PINS_DEF=$(LP_PINS_DEF)
.PHONY: lp-synth lp-place lp-cts lp-global-route lp-gds lp-equivalence lp-equivalence-placed
lp-synth: $(LP_NETLIST)
lp-place: $(LP_NETLIST) $(LP_PINS_DEF)
	$(LP_MAKE) place
lp-cts: $(LP_NETLIST) $(LP_PINS_DEF)
	$(LP_MAKE) cts-repair
lp-global-route: $(LP_NETLIST) $(LP_PINS_DEF)
	$(LP_MAKE) global-route
lp-gds: $(LP_NETLIST) $(LP_PINS_DEF)
	$(LP_MAKE) gds

# Equivalence with the patched RTL: the synthesized netlist, and the stitched one with
# scan held off (the clock gates' test enables on scan_en among it)
lp-equivalence: $(LP_NETLIST) $(ECO1_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence SYNTH_LIST=$(ECO1_DIR)/rtl.f SYNTH_DIR=$(LP_SYNTH) \
	  SYNTH_GATING="$(LP_SYNTH_GATING)" EQUIV_DIR=$(LP_DIR)/equivalence
lp-equivalence-placed: $(LP_NETLIST) $(ECO1_DIR)/rtl.f $(LP_PINS_DEF)
	$(LP_MAKE) $(LP_FLOW)/5_stitch.v
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-placed SYNTH_LIST=$(ECO1_DIR)/rtl.f SYNTH_DIR=$(LP_SYNTH) \
	  SYNTH_GATING="$(LP_SYNTH_GATING)" EQUIV_DIR=$(LP_DIR)/equivalence PLACED_NETLIST=$(LP_FLOW)/5_stitch.v

# Where the gates stand against their registers, and the gates above each macro clock pin
.PHONY: lp-report-gates
lp-report-gates:
	python3 scripts/report_gates.py --def $(LP_FLOW)/final.def
