# Release 2.3: ECO 3, stale first-pass reports and cut copies across switch resets. The frozen
# RTL and testbench with the patches of ECO 1, ECO 2 and ECO 3, synthesized with release 2.0's
# clock gates and laid out anew as release 2.2 was (same outline, pins, spare grid and chain
# order). Included by the Makefile after eco/eco2.mk.

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_RTL_PATCHES := $(ECO2_RTL_PATCHES) eco/eco3_rtl.patch

.PHONY: eco3-sources
eco3-sources: $(ECO3_SRC)/applied
$(ECO3_DIR)/sources.sum: $(ECO1_FROZEN) $(ECO3_PATCHES) FORCE
	$(content_sum)
$(ECO3_SRC)/applied: $(ECO3_DIR)/sources.sum
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@cp -r rtl tb $(ECO3_SRC)/
	@for patch_file in $(ECO3_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --batch --forward < $$patch_file || exit 1; \
	done
	@touch $@

# Synthesis with clock gates, as release 2.0's. It reads only the patched RTL.
ECO3_SYNTH := $(ECO3_DIR)/synth
ECO3_NETLIST := $(ECO3_SYNTH)/$(SYNTH_TOP).v
$(ECO3_DIR)/rtl.f: $(ECO3_SRC)/applied eco/eco3_design.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' \
	  eco/eco3_design.json > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(ECO3_DIR)/rtl_sources.sum: $(wildcard rtl/*.sv rtl/cells/*.sv rtl/mem/*.sv) $(ECO3_RTL_PATCHES) FORCE
	$(content_sum)
$(ECO3_DIR)/synth.sum: $(ECO3_DIR)/rtl_sources.sum eco/eco3_design.json tools/synth.tcl tools/tools.mk \
  $(wildcard constraints/*.sdc constraints/*.tcl) FORCE
	$(content_sum)
$(ECO3_NETLIST): $(ECO3_DIR)/synth.sum $(ECO3_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk synth SYNTH_DIR=$(ECO3_SYNTH) SYNTH_LIST=$(ECO3_DIR)/rtl.f \
	  SYNTH_GATING="$(LP_SYNTH_GATING)"
	@touch $@

# Layout: release 2.2's stages, pins and spare grid with the new netlist
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_GRID_FILE := $(ECO2_GRID_FILE)
ECO3_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO3_FLOW) NETLIST=$(ECO3_NETLIST) FLOORPLAN_PINS_DEF=$(LP_PINS_DEF) \
  SPARE_GRID=$(ECO3_GRID_FILE) SCAN_ORDER=gate
.PHONY: eco3-synth eco3-place eco3-cts eco3-global-route eco3-gds
eco3-synth: $(ECO3_NETLIST)
eco3-place: $(ECO3_NETLIST) $(LP_PINS_DEF)
	$(ECO3_MAKE) place
eco3-cts: $(ECO3_NETLIST) $(LP_PINS_DEF)
	$(ECO3_MAKE) cts-repair
eco3-global-route: $(ECO3_NETLIST) $(LP_PINS_DEF)
	$(ECO3_MAKE) global-route
eco3-gds: $(ECO3_NETLIST) $(LP_PINS_DEF)
	$(ECO3_MAKE) gds

# Equivalence with the patched RTL in two steps: the synthesized netlist against the RTL, and
# the stitched netlist without its spare cells against the synthesized one register by
# register. The project's own proof of the first step (make eco3-equivalence), which settles
# release 2.2's in seconds, ends with no answer on this netlist (no relation found between the
# registers after 820 s, and none in mode settled after 1,200 s), so the first step is the
# sign-off's rtl check, run on its own. That check wants the routed DEF to exist, so the
# layout is built first.
ECO3_FUNCTION := $(ECO3_DIR)/function/5_stitch.v
.PHONY: eco3-equivalence eco3-equivalence-placed
eco3-equivalence: $(ECO3_NETLIST) $(ECO3_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence SYNTH_LIST=$(ECO3_DIR)/rtl.f SYNTH_DIR=$(ECO3_SYNTH) \
	  SYNTH_GATING="$(LP_SYNTH_GATING)" EQUIV_DIR=$(ECO3_DIR)/equivalence
eco3-equivalence-placed: $(ECO3_NETLIST) $(ECO3_DIR)/rtl.f $(LP_PINS_DEF)
	$(ECO3_MAKE) $(ECO3_FLOW)/5_stitch.v $(ECO3_FLOW)/final.def
	@mkdir -p $(dir $(ECO3_FUNCTION))
	python3 scripts/netlist_without_spares.py $(ECO3_FLOW)/5_stitch.v $(ECO3_FUNCTION)
	@mkdir -p $(ECO3_DIR)/equivalence
	signoff run $(ECO3_CONFIG) -j 4 --only rtl --out $(ECO3_DIR)/equivalence/rtl > $(ECO3_DIR)/equivalence/rtl.log 2>&1; \
	  status=$$?; cat $(ECO3_DIR)/equivalence/rtl.log; test $$status -eq 0 && grep -q "^PASS  rtl" $(ECO3_DIR)/equivalence/rtl.log
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-paired PAIRED_GOLDEN=$(ECO3_NETLIST) \
	  PAIRED_CANDIDATE=$(ECO3_FUNCTION) EQUIV_DIR=$(ECO3_DIR)/equivalence

# Release 2.3's gates against their registers, hold buffers by class, macro clocks
.PHONY: eco3-report-gates
eco3-report-gates:
	python3 scripts/report_gates.py --def $(ECO3_FLOW)/final.def
