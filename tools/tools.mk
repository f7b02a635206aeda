# Synthesis, equivalence and layout tools, included by the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
# Layout: eight threads, pinned so that runs repeat
PNR_THREADS ?= 8
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
# Procedures of the layout tool that the ECO stages call (repair_hold)
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# Synthesis inputs
SYNTH_DIR ?= build/synth
SYNTH_TOP := mirandela_pre
SYNTH_SDC := constraints/flow.sdc
SYNTH_THREADS ?= 4
SYNTH_PARAMS ?=
SYNTH_LIST ?=
# Clock gating options of tools/synth.tcl (empty: none, as in releases 1.0 and 1.1)
SYNTH_GATING ?=
# Release 2.0's clock gates: the library's integrated gate with a test enable, at
# least four register bits behind one gate, and no gate for the clock controllers,
# the reset synchronizers, the FIFO pointer synchronizers or the link stages.
LP_SYNTH_GATING := cell ICGx1_ASAP7_75t_L min_bits 4 except {u_occ_core/* u_occ_sw/* \
  u_rst_core_sync/* u_rst_sw_sync/* u_rst_sw_to_core/* u_rst_core_to_sw/* \
  u_ingress_fifo/u_release_sync/* u_ingress_fifo/u_write_sync/* \
  u_egress_fifo/u_release_sync/* u_egress_fifo/u_write_sync/* u_link/*}

ifneq ($(SYNTH_LIST),)
SYNTH_FILES := $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(SYNTH_LIST))
else ifneq ($(wildcard design.json),)
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))')
else
SYNTH_FILES := $(wildcard rtl/*.sv rtl/cells/*.sv rtl/mem/*.sv)
endif

# SS libraries: LVT first, then SLVT and RVT, macros last. The first file
# sets the units (ps, fF), and the macros' own are ns and pF.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeregfile_64x64.lib)

.PHONY: synth equivalence equivalence-placed equivalence-paired equivalence-bad-case

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_FILES) $(wildcard constraints/*.sdc constraints/*.tcl) tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@printf '%s\n' $(SYNTH_FILES) > $(SYNTH_DIR)/rtl.f
	@echo "== synth"
	@start=$$(date +%s); \
	$(GATESYN) tools/synth.tcl top $(SYNTH_TOP) files $(SYNTH_DIR)/rtl.f sdc $(SYNTH_SDC) out $(SYNTH_DIR) \
	  threads $(SYNTH_THREADS) libs "$(SYNTH_LIBS)" params "$(SYNTH_PARAMS)" \
	  $(if $(strip $(SYNTH_GATING)),gating "$(SYNTH_GATING)") > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/synth.time
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# Equivalence
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so each job runs in the real folder behind build/equivalence/JOB with its inputs
# in in/. Only exit 0 is a pass: 2 is no answer, and a real fault can end so.
# Where the RTL leaves a value open (a read past the end of an array of 24
# entries, say), an x of the reference may take any value that serves, as the
# reference's findings ask.
EQUIV_DIR ?= build/equivalence
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 3600
PLACED_NETLIST ?= $(or $(FLOW_DIR),build/flow)/5_stitch.v
comma := ,
space := $(empty) $(empty)
EQCHECK_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

# $(1) job, $(2) candidate netlist, $(3) ports taken off both designs,
# $(4) extra job line, $(5) hint folder copied to in/stages
define eqcheck_job
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "== eqcheck $(1)"
	@job=$$(realpath $(EQUIV_DIR)/$(1)); \
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	  $(addprefix --remove-port ,$(3)) -o $$job/in/ref.v --findings $$job/in/ref.findings $(SYNTH_FILES) \
	  > $$job/ref.log 2>&1 || { tail -n 20 $$job/ref.log; exit 1; }; \
	if [ -n "$(3)" ]; then \
	  python3 tools/netlist_without_ports.py $(2) $$job/in/net.v $(3) || exit 1; \
	else \
	  cp $(2) $$job/in/net.v; \
	fi; \
	if [ -n "$(5)" ]; then cp -r $(5) $$job/in/stages; fi; \
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $$job/in/ref.findings; then \
	  golden_x=dont_care; echo "the RTL leaves values open (in/ref.findings), so golden_x is dont_care"; \
	fi; \
	sed -e "s|TOP|$(SYNTH_TOP)|" -e "s|LIBERTY|$(EQCHECK_LIBERTY)|" -e "s|THREADS|$(EQCHECK_THREADS)|" \
	  -e "s|WALL|$(EQCHECK_WALL)|" -e "s|GOLDEN_X|$$golden_x|" -e "s|^EXTRA$$|$(4)|" tools/eqcheck_job.yaml > $$job/job.yaml; \
	cd $$job && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "eqcheck $(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee eqcheck.time; \
	grep -h 'Verdict' eqcheck.out; \
	exit $$status
endef

equivalence: $(SYNTH_DIR)/$(SYNTH_TOP).v
	$(call eqcheck_job,synth,$<,,hints: ['in/stages'],$(SYNTH_DIR)/stages)

# The placed netlist is taken as it stands and never rebuilt from here, so a
# missing one fails. The synthesis stages guide this job too, since registers
# keep their names through the flow. They are only hints, so stale ones cost
# time alone.
equivalence-placed:
	@test -f $(PLACED_NETLIST) || { echo "no placed netlist $(PLACED_NETLIST)"; exit 1; }
	$(call eqcheck_job,placed,$(PLACED_NETLIST),scan_out,constants: {scan_en: 0}$(if $(wildcard $(SYNTH_DIR)/stages),\nhints: ['in/stages']),$(wildcard $(SYNTH_DIR)/stages))

# A netlist against another that has the same registers, register by register from the
# first frame, scan held off and scan outputs taken off both. An ECO netlist is proved
# against the resynthesized one so, and that one against the RTL by equivalence.
PAIRED_GOLDEN ?=
PAIRED_CANDIDATE ?=
equivalence-paired:
	@test -f "$(PAIRED_GOLDEN)" || { echo "no golden netlist $(PAIRED_GOLDEN)"; exit 1; }
	@test -f "$(PAIRED_CANDIDATE)" || { echo "no candidate netlist $(PAIRED_CANDIDATE)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/paired
	@mkdir -p $(EQUIV_DIR)/paired/in
	@echo "== eqcheck paired"
	@job=$$(realpath $(EQUIV_DIR)/paired); \
	python3 tools/netlist_without_ports.py $(PAIRED_GOLDEN) $$job/in/golden.v scan_out || exit 1; \
	python3 tools/netlist_without_ports.py $(PAIRED_CANDIDATE) $$job/in/candidate.v scan_out || exit 1; \
	sed -e "s|TOP|$(SYNTH_TOP)|" -e "s|LIBERTY|$(EQCHECK_LIBERTY)|" -e "s|THREADS|$(EQCHECK_THREADS)|" \
	  -e "s|WALL|$(EQCHECK_WALL)|" tools/eqcheck_paired.yaml > $$job/job.yaml; \
	cd $$job && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "eqcheck paired $$(( $$(date +%s) - start )) s, exit $$status" | tee eqcheck.time; \
	grep -h 'Verdict' eqcheck.out; \
	exit $$status

# The check must reject a netlist with one gate inverted (the first XOR2 made
# an XNOR2). Exit 1, not equivalent, is the only good end here.
equivalence-bad-case: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@mkdir -p $(SYNTH_DIR)/bad_case
	sed '0,/XOR2x\([0-9p]*\)_ASAP7/s//XNOR2x\1_ASAP7/' $< > $(SYNTH_DIR)/bad_case/$(SYNTH_TOP).v
	@cmp -s $< $(SYNTH_DIR)/bad_case/$(SYNTH_TOP).v && { echo "no XOR2 to invert"; exit 1; } || true
	@status=0; \
	$(MAKE) --no-print-directory -f tools/tools.mk equivalence-placed PLACED_NETLIST=$(SYNTH_DIR)/bad_case/$(SYNTH_TOP).v \
	  EQUIV_DIR=$(EQUIV_DIR)/bad_case SYNTH_DIR=$(SYNTH_DIR) || status=$$?; \
	if grep -q 'exit 1$$' $(EQUIV_DIR)/bad_case/placed/eqcheck.time; then \
	  echo "eqcheck rejected the bad case"; \
	else \
	  echo "eqcheck did not reject the bad case"; exit 1; \
	fi
