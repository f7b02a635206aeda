# Release 2.2: ECO 2, the copies of a multi-destination PDU across a switch reset. The frozen
# RTL and testbench with ECO 1's patches and then ECO 2's, synthesized with release 2.0's
# clock gates and laid out anew as release 2.1 was (same outline, pins, spare grid and chain
# order). Included by the Makefile after spare/spare.mk.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL_PATCHES := eco/eco1_rtl.patch eco/eco2_rtl.patch

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied
$(ECO2_DIR)/sources.sum: $(ECO1_FROZEN) $(ECO2_PATCHES) FORCE
	$(content_sum)
$(ECO2_SRC)/applied: $(ECO2_DIR)/sources.sum
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch_file in $(ECO2_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --batch --forward < $$patch_file || exit 1; \
	done
	@touch $@

# Synthesis with clock gates, as release 2.0's. It reads only the patched RTL.
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(SYNTH_TOP).v
$(ECO2_DIR)/rtl.f: $(ECO2_SRC)/applied eco/eco2_design.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' \
	  eco/eco2_design.json > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(ECO2_DIR)/rtl_sources.sum: $(wildcard rtl/*.sv rtl/cells/*.sv rtl/mem/*.sv) $(ECO2_RTL_PATCHES) FORCE
	$(content_sum)
$(ECO2_DIR)/synth.sum: $(ECO2_DIR)/rtl_sources.sum eco/eco2_design.json tools/synth.tcl tools/tools.mk \
  $(wildcard constraints/*.sdc constraints/*.tcl) FORCE
	$(content_sum)
$(ECO2_NETLIST): $(ECO2_DIR)/synth.sum $(ECO2_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk synth SYNTH_DIR=$(ECO2_SYNTH) SYNTH_LIST=$(ECO2_DIR)/rtl.f \
	  SYNTH_GATING="$(LP_SYNTH_GATING)"
	@touch $@

# Layout: release 2.1's stages, pins and spare grid with the new netlist
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_FLOW) NETLIST=$(ECO2_NETLIST) FLOORPLAN_PINS_DEF=$(LP_PINS_DEF) \
  SPARE_GRID=$(SPARE_GRID_FILE) SCAN_ORDER=gate
.PHONY: eco2-synth eco2-place eco2-cts eco2-global-route eco2-gds
eco2-synth: $(ECO2_NETLIST)
eco2-place: $(ECO2_NETLIST) $(LP_PINS_DEF)
	$(ECO2_MAKE) place
eco2-cts: $(ECO2_NETLIST) $(LP_PINS_DEF)
	$(ECO2_MAKE) cts-repair
eco2-global-route: $(ECO2_NETLIST) $(LP_PINS_DEF)
	$(ECO2_MAKE) global-route
eco2-gds: $(ECO2_NETLIST) $(LP_PINS_DEF)
	$(ECO2_MAKE) gds

# Equivalence with the patched RTL: the synthesized netlist, and the stitched one with the
# spare cells left out of a copy (spare/spare.mk gives the reason) and scan held off
ECO2_FUNCTION := $(ECO2_DIR)/function/5_stitch.v
.PHONY: eco2-equivalence eco2-equivalence-placed
eco2-equivalence: $(ECO2_NETLIST) $(ECO2_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence SYNTH_LIST=$(ECO2_DIR)/rtl.f SYNTH_DIR=$(ECO2_SYNTH) \
	  EQUIV_DIR=$(ECO2_DIR)/equivalence
eco2-equivalence-placed: $(ECO2_NETLIST) $(ECO2_DIR)/rtl.f $(LP_PINS_DEF)
	$(ECO2_MAKE) $(ECO2_FLOW)/5_stitch.v
	@mkdir -p $(dir $(ECO2_FUNCTION))
	python3 scripts/netlist_without_spares.py $(ECO2_FLOW)/5_stitch.v $(ECO2_FUNCTION)
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-placed SYNTH_LIST=$(ECO2_DIR)/rtl.f SYNTH_DIR=$(ECO2_SYNTH) \
	  EQUIV_DIR=$(ECO2_DIR)/equivalence PLACED_NETLIST=$(ECO2_FUNCTION)
