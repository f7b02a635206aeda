# ECO 1: read-and-clear of the event counters, on the release 1.0 routed database.
# Included by the Makefile after the flow rules.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1_rtl.patch eco/eco1_tb.patch)
ECO1_FROZEN := $(wildcard rtl/*.sv rtl/cells/*.sv rtl/mem/*.sv tb/*.sv tb/*.svh)

.PHONY: eco1-sources

# Patched copy of the frozen RTL and testbench
eco1-sources: $(ECO1_SRC)/applied
$(ECO1_DIR)/sources.sum: $(ECO1_FROZEN) $(ECO1_PATCHES) FORCE
	$(content_sum)
$(ECO1_SRC)/applied: $(ECO1_DIR)/sources.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --batch --forward < $$patch_file || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL with the release settings
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(SYNTH_TOP).v
$(ECO1_DIR)/rtl.f: $(ECO1_SRC)/applied eco/eco1_design.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' \
	  eco/eco1_design.json > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
# Synthesis reads only the patched RTL, so a bench change leaves it alone
$(ECO1_DIR)/rtl_sources.sum: $(wildcard rtl/*.sv rtl/cells/*.sv rtl/mem/*.sv) $(wildcard eco/eco1_rtl.patch) FORCE
	$(content_sum)
$(ECO1_DIR)/synth.sum: $(ECO1_DIR)/rtl_sources.sum eco/eco1_design.json tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc constraints/*.tcl) FORCE
	$(content_sum)
$(ECO1_NETLIST): $(ECO1_DIR)/synth.sum $(ECO1_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk synth SYNTH_DIR=$(ECO1_SYNTH) SYNTH_LIST=$(ECO1_DIR)/rtl.f
	@touch $@

# Logic patch on the release netlist
ECO1_LIBS := $(SYNTH_LIBS)
$(ECO1_DIR)/patch.sum: $(ECO1_DIR)/synth.sum $(FLOW_DIR)/eco.sum $(FLOW_DIR)/stitch.sum flow/eco_patch.py flow/netlist_logic.py FORCE
	$(content_sum)
$(ECO1_DIR)/patch.tcl: $(ECO1_DIR)/patch.sum $(ECO1_NETLIST) $(FLOW_DIR)/final.v
	@echo "== eco1 patch"
	python3 flow/eco_patch.py --layout $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def --new $(ECO1_NETLIST) \
	  --libs $(ECO1_LIBS) --tcl $@ --report $(ECO1_DIR)/patch.json \
	  --chains $(FLOW_DIR)/scan_chains.txt --chains-out $(ECO1_DIR)/scan_chains.txt \
	  --netlist-out $(ECO1_DIR)/patched.v

# The ECO stage on the routed release database
ECO1_FLOW := $(ECO1_DIR)/flow
$(ECO1_DIR)/stage.sum: $(ECO1_DIR)/patch.sum flow/eco1.tcl $(CONSTRAINTS) $(COMMON) FORCE
	$(content_sum)
$(ECO1_FLOW)/final.odb: $(ECO1_DIR)/stage.sum $(ECO1_DIR)/patch.tcl $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO1_FLOW)
	@echo "== eco1"
	@start=$$(date +%s); \
	ECO_DIR=$(ECO1_FLOW) ECO_START_DIR=$(FLOW_DIR) ECO_PATCH=$(ECO1_DIR)/patch.tcl \
	  $(PNR) flow/eco1.tcl > $(ECO1_FLOW)/eco1.log 2>&1 || { tail -n 40 $(ECO1_FLOW)/eco1.log; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" | tee $(ECO1_FLOW)/eco1.time
	cp -p $(ECO1_DIR)/scan_chains.txt $(ECO1_FLOW)/scan_chains.txt
$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.spef: $(ECO1_FLOW)/final.odb ;
$(ECO1_DIR)/patched.v: $(ECO1_DIR)/patch.tcl

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.odb flow/gds_merge.py
	@echo "== eco1 gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" \
	  -rd def_file=$(ECO1_FLOW)/final.def -rd top_name=mirandela_pre -rd cell_gds="$(KIT_GDS)" \
	  -rd allow_empty='fake.*' -rd out_file=$@ -r flow/gds_merge.py > $(ECO1_FLOW)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO1_FLOW)/gds.log; exit 1; }

.PHONY: eco1-synth eco1-patch eco1 eco1-gds
eco1-synth: $(ECO1_NETLIST)
eco1-patch: $(ECO1_DIR)/patch.tcl
eco1: $(ECO1_FLOW)/final.odb
eco1-gds: $(ECO1_FLOW)/final.gds

# Equivalence of the ECO's routed netlist with the patched RTL, in two proofs: the
# resynthesized netlist against the patched RTL, and the routed netlist against the
# resynthesized one register by register, scan held off
.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_FLOW)/final.v $(ECO1_NETLIST) $(ECO1_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence SYNTH_LIST=$(ECO1_DIR)/rtl.f SYNTH_DIR=$(ECO1_SYNTH) \
	  EQUIV_DIR=$(ECO1_DIR)/equivalence
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-paired PAIRED_GOLDEN=$(ECO1_NETLIST) \
	  PAIRED_CANDIDATE=$(ECO1_FLOW)/final.v EQUIV_DIR=$(ECO1_DIR)/equivalence

# The same two proofs for the patched netlist that the patch script writes,
# ahead of the layout stage
.PHONY: eco1-equivalence-patch
eco1-equivalence-patch: $(ECO1_DIR)/patched.v $(ECO1_NETLIST) $(ECO1_DIR)/rtl.f
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence SYNTH_LIST=$(ECO1_DIR)/rtl.f SYNTH_DIR=$(ECO1_SYNTH) \
	  EQUIV_DIR=$(ECO1_DIR)/equivalence_patch
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-paired PAIRED_GOLDEN=$(ECO1_NETLIST) \
	  PAIRED_CANDIDATE=$(ECO1_DIR)/patched.v EQUIV_DIR=$(ECO1_DIR)/equivalence_patch
