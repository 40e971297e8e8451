# KIT UPDATE BY ECO
# Included by the Makefile after the flow, tool and check settings.

ECO_DIR = build/eco
ECO_KIT = $(ECO_DIR)/kit
ECO_REPORTS = $(ECO_DIR)/reports
ECO_RESULTS = $(FLOW_DIR)/results/sky130hd/impatiens_pfb/eco
ECO_FINAL_DIR = $(FLOW_DIR)/final_eco
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/impatiens_pfb.def
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/impatiens_pfb.gds
ECO_SIGNOFF_CONFIG = signoff/impatiens_pfb_eco.toml
KIT_PLATFORM = $(FLOW_HOME)/platforms/sky130hd

.PHONY: kit_update check_kit_update check_kit_update_bad eco eco_banned eco_banned_bad check_floorplan_eco \
  check_floorplan_eco_bad eco_stage_checks eco_early check_clocks_eco clock_arrivals_eco crosstalk_eco crosstalk_through_eco eco_ci eco_signoff

# UPDATED KIT

# Liberty of each corner with the banned cells marked dont_use, the flow's
# layer RC and the extraction rules of each RC corner with raised wire
# capacitance, all written from the installed kit.
KIT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_SOURCES = $(foreach corner,$(KIT_CORNERS),$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib) \
  $(RC_RULES).min.calibre $(RC_RULES).nom.calibre $(RC_RULES).max.calibre \
  $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
ECO_LIB_slow = $(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_LIB_typical = $(ECO_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_LIB_fast = $(ECO_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_RC_slow = $(ECO_KIT)/rcx/rules.openrcx.sky130A.max.calibre
ECO_RC_typical = $(ECO_KIT)/rcx/rules.openrcx.sky130A.nom.calibre
ECO_RC_fast = $(ECO_KIT)/rcx/rules.openrcx.sky130A.min.calibre
ECO_KIT_FILES = $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl $(ECO_LIB_slow) $(ECO_LIB_typical) $(ECO_LIB_fast) \
  $(ECO_RC_slow) $(ECO_RC_typical) $(ECO_RC_fast)

KIT_STEP = rm -rf $(ECO_KIT) && python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(ECO_KIT) \
  && python3 scripts/check_kit_update.py --platform $(KIT_PLATFORM) --kit $(ECO_KIT)

kit_update: $(STAMPS)/kit_update.sha256

$(STAMPS)/kit_update.sha256: FORCE
	$(call if_changed,kit_update,scripts/kit_update.py scripts/check_kit_update.py $(KIT_SOURCES),$(KIT_STEP))

check_kit_update: kit_update
	python3 scripts/check_kit_update.py --platform $(KIT_PLATFORM) --kit $(ECO_KIT)

# The check must reject a kit whose slow-corner rules are the installed ones,
# and one whose Liberty bans a cell too few.
check_kit_update_bad: kit_update
	rm -rf $(ECO_DIR)/kit_bad && cp -r $(ECO_KIT) $(ECO_DIR)/kit_bad
	cp $(RC_RULES).max.calibre $(ECO_DIR)/kit_bad/rcx/
	@if python3 scripts/check_kit_update.py --platform $(KIT_PLATFORM) --kit $(ECO_DIR)/kit_bad; then \
	  echo "check_kit_update passed installed rules as raised ones"; exit 1; \
	else \
	  echo "check_kit_update rejected the installed rules, as it must"; \
	fi
	rm -rf $(ECO_DIR)/kit_bad && cp -r $(ECO_KIT) $(ECO_DIR)/kit_bad
	sed -i '0,/dont_use : true ;/{/dont_use : true ;/d}' $(ECO_DIR)/kit_bad/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
	@if python3 scripts/check_kit_update.py --platform $(KIT_PLATFORM) --kit $(ECO_DIR)/kit_bad; then \
	  echo "check_kit_update passed a Liberty with a banned cell allowed"; exit 1; \
	else \
	  echo "check_kit_update rejected the Liberty with a banned cell allowed, as it must"; \
	fi

# ECO ON THE FROZEN ROUTED DATABASE

ECO_ENV = ECO_START_ODB=$(RESULTS)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
  ECO_SLOW_LIBS="$(ECO_LIB_slow) $(SRAM_LIB)" ECO_FAST_LIBS="$(ECO_LIB_fast) $(SRAM_LIB)" \
  ECO_RC_TCL=$(ECO_KIT)/setRC.tcl ECO_RC_RULES=$(ECO_RC_slow) ECO_BANNED=$(ECO_KIT)/banned_cells.txt \
  ECO_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
  ECO_SDC=$(FLOW_SDC) ECO_FILL_CELLS="$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))"

ECO_STEP = rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_REPORTS) \
  && $(ECO_ENV) $(ECO_COMMAND) > $(ECO_DIR)/eco.log 2>&1 && grep '^ECO:' $(ECO_DIR)/eco.log && cat $(ECO_REPORTS)/eco_swaps.rpt

$(STAMPS)/eco.sha256: $(STAMPS)/6_report.sha256 $(STAMPS)/kit_update.sha256 FORCE
	$(call if_changed,eco,$(RESULTS)/6_final.odb $(ECO_KIT_FILES) $(SRAM_LIB) $(FLOW_SDC_FILES) flow/eco.tcl \
	  flow/tie_padding.tcl flow/leaf_sizing.tcl flow/power_recovery.tcl $(ECO_REPAIR_FILES),$(ECO_STEP))

# The flow's final report and GDS steps, on the ECO's database, with the
# updated kit's Liberty, layer RC and slow-corner rules.
ECO_FINAL_STEP = cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && $(ECO_ORFS_COMMAND) do-6_report \
  && mkdir -p $(ECO_FINAL_DIR) \
  && STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$(ECO_FINAL_DEF) $(WRITE_DEF_COMMAND) > /dev/null

# The ECO step empties the ECO's results and reports, so the final and GDS
# steps also run again whenever it ran (its stamp among their inputs), even if
# it reproduced its database to the bit.
$(STAMPS)/eco_final.sha256: $(STAMPS)/eco.sha256 FORCE
	$(call if_changed,eco_final,$(STAMPS)/eco.sha256 $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_KIT_FILES),$(ECO_FINAL_STEP))

ECO_GDS_STEP = $(ECO_ORFS_COMMAND) do-gds && $(GDS_PIN_COMMAND) --top impatiens_pfb $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)

$(STAMPS)/eco_gds.sha256: $(STAMPS)/eco_final.sha256 FORCE
	$(call if_changed,eco_gds,$(STAMPS)/eco.sha256 $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DEF) scripts/gds_pins.py,$(ECO_GDS_STEP))

eco: $(STAMPS)/eco_gds.sha256

# CHECKS OF THE ECO

# No banned instance may remain; the frozen netlist must fail the count.
eco_banned: $(STAMPS)/eco_final.sha256
	python3 scripts/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(ECO_RESULTS)/6_final.v

eco_banned_bad: $(STAMPS)/6_report.sha256 $(STAMPS)/kit_update.sha256
	@if python3 scripts/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(RESULTS)/6_final.v; then \
	  echo "count_banned passed the frozen netlist"; exit 1; \
	else \
	  echo "count_banned rejected the frozen netlist, as it must"; \
	fi

# The ECO's layout against the floorplan rules, and its macros and grid
# against the frozen layout's.
check_floorplan_eco: $(STAMPS)/eco_final.sha256
	$(CHECK_COMMAND) --routed --def $(ECO_FINAL_DEF) --frozen $(FINAL_DEF) --lef $(LEF_FILES) --settings flow/config.mk flow/floorplan.mk

# The check must reject the ECO's layout with one SRAM, one met4 strap or one
# pin moved by 2 um.
ECO_BAD_DIR = $(ECO_DIR)/floorplan_bad
check_floorplan_eco_bad: $(STAMPS)/eco_final.sha256
	mkdir -p $(ECO_BAD_DIR)
	awk '!done && / sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \( / { sub(/\( [0-9]+ /, "( " $$6 + 2000 " "); done = 1 } { print }' \
	  $(ECO_FINAL_DEF) > $(ECO_BAD_DIR)/moved_macro.def
	awk '/^SPECIALNETS/ { grid = 1 } !done && grid && $$2 == "met4" && $$6 == "STRIPE" && $$12 == $$8 { \
	  $$8 += 2000; $$12 += 2000; done = 1 } { print }' $(ECO_FINAL_DEF) > $(ECO_BAD_DIR)/moved_strap.def
	awk '/^PINS/ { pins = 1 } pins && $$1 == "-" { name = $$2 } \
	  !done && pins && name != "VDD" && name != "VSS" && $$1 == "+" && $$2 == "FIXED" { $$4 += 2000; done = 1 } { print }' \
	  $(ECO_FINAL_DEF) > $(ECO_BAD_DIR)/moved_pin.def
	@for case in moved_macro moved_strap moved_pin; do \
	  cmp -s $(ECO_FINAL_DEF) $(ECO_BAD_DIR)/$$case.def && { echo "$$case: nothing was moved"; exit 1; }; \
	  if $(CHECK_COMMAND) --routed --def $(ECO_BAD_DIR)/$$case.def --frozen $(FINAL_DEF) --lef $(LEF_FILES) \
	    --settings flow/config.mk flow/floorplan.mk > $(ECO_BAD_DIR)/$$case.txt; then \
	    echo "check_floorplan passed the ECO layout with a $$case"; exit 1; \
	  else \
	    grep '^FAIL' $(ECO_BAD_DIR)/$$case.txt; echo "check_floorplan rejected the $$case, as it must"; \
	  fi; \
	done

# The ECO's final database against the pending list, timed with the updated
# kit's Liberty and its raised layer RC.
ECO_CHECK_DIR = $(ECO_DIR)/checks
eco_stage_checks: $(STAMPS)/eco_final.sha256
	$(MAKE) --no-print-directory stage_checks_run CHECK_DIR=$(ECO_CHECK_DIR) LAST_STAGE=eco LAST_ODB=$(ECO_RESULTS)/6_final.odb \
	  SLOW_LIBS="$(ECO_LIB_slow) $(SRAM_LIB)" FAST_LIBS="$(ECO_LIB_fast) $(SRAM_LIB)" \
	  ROUTER_REPORT=$(ECO_REPORTS)/eco_route_drc.rpt CHECK_RC_DIR=$(ECO_KIT)

# STAGE REPORT OF THE ECO

# The ECO's routed database at the three corners, reported as the frozen
# routed stage is, with the updated kit's Liberty, layer RC and raised rules.
# The ECO step empties its reports folder, so its stamp is hashed as well and
# every new ECO run brings new reports.
eco_report_corner = REPORT_STAGE=eco REPORT_CORNER=$(1) REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_PARASITICS=extracted \
  REPORT_DIR=$(ECO_REPORTS) REPORT_LIBS="$(ECO_LIB_$(1)) $(SRAM_LIB)" REPORT_RC_RULES=$(ECO_RC_$(1)) \
  REPORT_SDC=$(firstword $(REPORT_SDC_FILES)) PLATFORM_DIR=$(ECO_KIT) \
  $(STAGE_REPORT_COMMAND) > $(ECO_REPORTS)/eco_$(1).log 2>&1

ECO_REPORT_STEP = mkdir -p $(ECO_REPORTS) && $(call eco_report_corner,slow) && $(call eco_report_corner,fast) \
  && $(call eco_report_corner,typical) && cat $(ECO_REPORTS)/eco_slow.rpt $(ECO_REPORTS)/eco_fast.rpt $(ECO_REPORTS)/eco_typical.rpt

$(STAMPS)/eco_report.sha256: $(STAMPS)/eco_final.sha256 FORCE
	$(call if_changed,eco_report,$(STAMPS)/eco.sha256 $(ECO_RESULTS)/6_final.odb $(ECO_KIT_FILES) $(SRAM_LIB) \
	  $(STAGE_REPORT_INPUTS),$(ECO_REPORT_STEP))

check_clocks_eco: $(STAMPS)/eco_report.sha256
	python3 scripts/check_clocks.py --pending signoff/pending --level eco $(ECO_REPORTS)/eco_slow.rpt $(ECO_REPORTS)/eco_fast.rpt $(ECO_REPORTS)/eco_typical.rpt

# The ECO level's clock pin arrivals at the slow corner, as for the frozen
# level (Makefile, clock_arrivals), with the updated kit's Liberty.
clock_arrivals_eco: $(STAMPS)/eco_report.sha256
	$(call clock_arrivals_run,$(ECO_RESULTS)/6_final.odb,$(ECO_REPORTS)/eco_slow.spef,$(ECO_REPORTS)/eco_slow_arrivals,$(ECO_LIB_slow) $(SRAM_LIB))

# The crosstalk analysis (Makefile, crosstalk) of the ECO's final database,
# with the updated kit's Liberty, extraction rules and layer RC.
crosstalk_eco: $(STAMPS)/eco_final.sha256
	$(call crosstalk_run,$(ECO_REPORTS)/crosstalk,$(ECO_RESULTS)/6_final.odb,$(ECO_LIB_slow),$(ECO_RC_slow),\
	  $(ECO_LIB_fast),$(ECO_RC_fast),$(ECO_KIT)/setRC.tcl,eco)

# The victim count through the repeaters at the SRAM pins (Makefile,
# crosstalk_through) on the ECO's final database.
crosstalk_through_eco: $(STAMPS)/eco_final.sha256
	$(call crosstalk_through_run,$(ECO_REPORTS)/crosstalk_through,$(ECO_RESULTS)/6_final.odb,$(ECO_LIB_slow),\
	  $(ECO_RC_slow),$(ECO_KIT)/setRC.tcl,eco,pins)

eco_early: $(STAMPS)/eco_final.sha256
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_FINAL_DEF) --out build/signoff/early_eco

# CI: the ECO level through its routed stage
eco_ci: kit_update check_kit_update check_kit_update_bad eco_banned eco_banned_bad check_floorplan_eco check_floorplan_eco_bad \
  eco_stage_checks check_clocks_eco eco_early equivalence_eco equivalence_eco_frozen equivalence_eco_frozen_bad \
  crosstalk crosstalk_eco crosstalk_through crosstalk_through_eco
	$(MAKE) --no-print-directory SCAN_DIR=build/scan_eco SCAN_STAGE=eco SCAN_SOURCE=$(ECO_RESULTS)/6_final.odb scan_shift_sim
