# Spare cells of release 2.1: the floorplan check's spares items, their bad case and the
# spare report. Included by the Makefile.

SPARE_FLOW ?= build/spare/flow
SPARE_GRID_FILE ?= flow/spare_grid.tsv
SPARE_CHECKS ?= build/spare_checks
SPARE_CASE := tests/cases/floorplan_spares_bad
SPARE_ITEMS := groups mix names nets reach
SPARE_REPORT_DEF ?= $(SPARE_FLOW)/final.def
SPARE_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SPARE_LEFS = $(addprefix $(SPARE_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef fakeregfile_64x64.lef)
SPARE_CHECK_ENV = CHECK_DEF=$(SPARE_FLOW)/5_stitch.def CHECK_CHAINS=$(SPARE_FLOW)/scan_chains.txt \
  CHECK_SETTINGS=flow/settings.tcl CHECK_SPARE_GRID=$(SPARE_GRID_FILE) CHECK_UTILIZATION=report

.PHONY: check-floorplan-spares check-floorplan-spares-final check-floorplan-spares-case report-spares

# Floorplan, scan and spare targets on the stitched design
check-floorplan-spares: $(SPARE_FLOW)/5_stitch.def $(SPARE_FLOW)/scan_chains.txt $(SPARE_GRID_FILE)
	$(SPARE_CHECK_ENV) openroad -exit -no_splash scripts/check_floorplan.tcl

# The same items on the routed layout, where repair and the tree could have touched the spares
check-floorplan-spares-final: $(SPARE_FLOW)/final.def $(SPARE_FLOW)/scan_chains.txt $(SPARE_GRID_FILE)
	$(SPARE_CHECK_ENV) CHECK_DEF=$(SPARE_FLOW)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl

# The same design damaged in the checking session, which the check must reject under
# every spares item. A run that stops early or never reaches its summary fails here.
check-floorplan-spares-case: $(SPARE_FLOW)/5_stitch.def $(SPARE_FLOW)/scan_chains.txt $(SPARE_GRID_FILE)
	@mkdir -p $(SPARE_CHECKS)
	@if $(SPARE_CHECK_ENV) CHECK_DAMAGE=$(SPARE_CASE)/damage.tcl openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(SPARE_CHECKS)/check_spares_case.log 2>&1; then \
	  echo "check_floorplan passed the spares bad case"; exit 1; \
	fi
	@if grep -E '^FAIL (setup|run):' $(SPARE_CHECKS)/check_spares_case.log; then \
	  echo "check_floorplan could not run the spares bad case"; exit 1; \
	fi
	@grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(SPARE_CHECKS)/check_spares_case.log \
	  || { echo "check_floorplan stopped before its summary"; exit 1; }
	@grep -q '^damage: ' $(SPARE_CHECKS)/check_spares_case.log || { echo "the spares damage was not applied"; exit 1; }
	@grep -E '^(damage|FAIL spares):' $(SPARE_CHECKS)/check_spares_case.log
	@for item in $(SPARE_ITEMS); do \
	  grep -q "^FAIL spares: $$item:" $(SPARE_CHECKS)/check_spares_case.log \
	    || { echo "check_floorplan missed the spares $$item fault"; exit 1; }; \
	done
	@for fault in "is on the tie net of" "drives the tie net of" "not a scan input" "beyond the band's"; do \
	  grep -q "^FAIL spares: .*$$fault" $(SPARE_CHECKS)/check_spares_case.log \
	    || { echo "check_floorplan missed the spares fault '$$fault'"; exit 1; }; \
	done
	@echo "check_floorplan rejected the spares bad case under every spares item"

# Spares by unit and their share of the utilization
report-spares: $(SPARE_REPORT_DEF)
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/report_spares.py --def $(SPARE_REPORT_DEF) --lef $(SPARE_LEFS) --out $(SPARE_CHECKS)/spares.txt
