# Power analysis of the releases. Included by the Makefile after scripts/checks.mk and lp/lp.mk,
# whose cell models, simulator settings and release 2.0 synthesis it uses.

POWER_SCRIPTS := scripts/power
POWER_CASES := tests/cases/power

.PHONY: power-breakdown power-enables power-idle power-liberty power-cases power-idle-case power-breakdown-case \
  power-enables-case power-ungated power-ungated-case

# Groups and units of sign-off power runs, side by side: release 1.1's whole workload and its
# traffic window by default. Release 2.0's run is added as POWER_RUNS="... build/lp_power".
POWER_RUNS ?= build/signoff_eco1 build/lp_baseline
power-breakdown:
	python3 $(POWER_SCRIPTS)/breakdown.py $(addprefix --run ,$(POWER_RUNS)) --out build/power_breakdown

# Registers of release 2.0's gated netlist by enable. The enables' duty comes from the workload
# on that netlist at zero delay, or from a power run's activity file if POWER_ACTIVITY names one.
# The netlist and the bench's patched copy are taken as they stand and never rebuilt from here.
POWER_ACTIVITY ?=
POWER_GATING_EXCEPT = $(filter %/*,$(subst {, ,$(subst }, ,$(LP_SYNTH_GATING))))
power-enables: $(CHECK_CELLS)
	$(if $(POWER_ACTIVITY),,python3 $(POWER_SCRIPTS)/enable_sim.py --sim $(SIM) --netlist $(LP_NETLIST) \
	  --design eco/eco1_design.json --cells $(CHECK_CELLS) --work build/power_enables)
	python3 $(POWER_SCRIPTS)/enables.py --registers $(LP_SYNTH)/registers.tsv --netlist $(LP_NETLIST) \
	  --log $(LP_SYNTH)/synth.log \
	  $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY),--duty build/power_enables/duty.tsv) \
	  --except $(foreach pattern,$(POWER_GATING_EXCEPT),'$(pattern)') --out build/power_enables/enables.txt

# Registers of release 2.0's gated netlist that load under an enable but got no gate, by reason,
# from the netlist, record and log as they stand
POWER_EXCEPT_WORDS = $(foreach pattern,$(POWER_GATING_EXCEPT),'$(pattern)')
power-ungated:
	python3 $(POWER_SCRIPTS)/ungated.py --registers $(LP_SYNTH)/registers.tsv --netlist $(LP_NETLIST) \
	  --log $(LP_SYNTH)/synth.log --except $(POWER_EXCEPT_WORDS) --out build/power_enables/ungated.txt

# Idle power of a routed layout, release 1.1's unless IDLE_FLOW names another
# (IDLE_FLOW=build/lp/flow for release 2.0). IDLE_SPEF replaces the layout's final.spef.
IDLE_FLOW ?= build/eco1/flow
IDLE_SPEF ?=
IDLE_WORK = build/power_idle_$(notdir $(patsubst %/flow,%,$(IDLE_FLOW)))
power-idle: $(CHECK_CELLS)
	python3 $(POWER_SCRIPTS)/idle_power.py --sim $(SIM) --timer "$(POWER_TIMER)" --flow $(IDLE_FLOW) \
	  --cells $(CHECK_CELLS) --work $(IDLE_WORK) $(if $(IDLE_SPEF),--spef $(IDLE_SPEF))

# Bad cases. Each script must exit non-zero with the named item failing and without failing
# as not run, so a script that cannot run does not count as one that caught the fault.
# $(1) case, $(2) command, $(3) FAIL line that must be there
define power_case
	@mkdir -p build/power_cases; log=build/power_cases/$(1).log; \
	if $(2) > $$log 2>&1; then \
	  echo "$(1) passed its bad case"; exit 1; \
	elif grep -q "^FAIL [a-z_]* run:" $$log; then \
	  echo "$(1) could not run on its bad case:"; grep "^FAIL [a-z_]* run:" $$log; exit 1; \
	elif grep -qF "$(strip $(3))" $$log; then \
	  echo "$(1) failed its bad case as expected:"; grep "^FAIL" $$log; \
	else \
	  echo "$(1): no line '$(strip $(3))' in $$log"; exit 1; \
	fi
endef

# The idle power must refuse a dump taken one level too high, whose scope holds no net of the
# block. The case reads release 1.1's layout, so it fails as not run without one.
power-idle-case:
	$(call power_case,idle_power,python3 $(POWER_SCRIPTS)/idle_power.py --timer "$(POWER_TIMER)" \
	  --flow build/eco1/flow --vcd $(POWER_CASES)/idle_tb_scope.vcd --work build/power_cases/idle_power,\
	  FAIL idle_power annotated:)

# The breakdown must refuse a report whose total is not the sum of its cells
power-breakdown-case:
	$(call power_case,breakdown,python3 $(POWER_SCRIPTS)/breakdown.py --run $(POWER_CASES)/breakdown_bad \
	  --out build/power_cases/breakdown,FAIL power_breakdown $(POWER_CASES)/breakdown_bad power_mw:)

# The enable table must refuse a duty table that lacks gates: release 2.0's own, cut short at
# run time, since it is written by power-enables and too large to keep
power-enables-case:
	@test -f build/power_enables/duty.tsv || $(MAKE) --no-print-directory power-enables
	@mkdir -p build/power_cases && head -n 1000 build/power_enables/duty.tsv > build/power_cases/duty_short.tsv
	$(call power_case,enables,python3 $(POWER_SCRIPTS)/enables.py --registers $(LP_SYNTH)/registers.tsv \
	  --netlist $(LP_NETLIST) --log $(LP_SYNTH)/synth.log --duty build/power_cases/duty_short.tsv \
	  --out build/power_cases/enables.txt,FAIL power_enables duty:)

# The ungated table must refuse a gating summary that splits its 430 bits as 44 in small sets and
# 386 untimed, against the 40 and 390 bits of the registers it names. The case reads release
# 2.0's record and netlist with a copy of its synthesis log edited so.
power-ungated-case:
	@mkdir -p build/power_cases
	sed -f $(POWER_CASES)/ungated_split.sed $(LP_SYNTH)/synth.log > build/power_cases/ungated_split.log
	@if cmp -s $(LP_SYNTH)/synth.log build/power_cases/ungated_split.log; then \
	  echo "ungated case: $(POWER_CASES)/ungated_split.sed left the log unchanged"; exit 1; fi
	$(call power_case,ungated,python3 $(POWER_SCRIPTS)/ungated.py --registers $(LP_SYNTH)/registers.tsv \
	  --netlist $(LP_NETLIST) --log build/power_cases/ungated_split.log --except $(POWER_EXCEPT_WORDS) \
	  --out build/power_cases/ungated.txt,FAIL power_ungated small sets:)

power-cases: power-idle-case power-breakdown-case power-enables-case power-ungated-case

# Clock energy of a flop and of the clock gate from the TT Liberty
power-liberty:
	python3 $(POWER_SCRIPTS)/liberty_energy.py
