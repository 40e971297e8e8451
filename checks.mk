# CHECKS FOR CI AND SIGN-OFF
# Included by the Makefile after the flow and tool settings.

SIGNOFF_CONFIG = signoff/impatiens_pfb.toml
CHECK_DIR = build/checks
LAST_STAGE ?= 5_route
LAST_ODB ?= $(RESULTS)/5_route.odb
ROUTED ?= 1
ROUTER_REPORT ?= $(FLOW_DIR)/reports/sky130hd/impatiens_pfb/base/5_route_drc.rpt
CHECK_RC_DIR ?= $(FLOW_HOME)/platforms/sky130hd

SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: frozen_ci function early stage_checks stage_checks_run stage_checks_bad check_clocks check_clocks_bad ci signoff

# FUNCTION: lock, design, bench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# CONSTRAINTS AND TAPS ON THE LAST PLACED STAGE
early: $(STAMPS)/3_5_place_dp.sha256
	signoff run $(SIGNOFF_CONFIG) --early $(DEFS)/3_5_place_dp.def --out build/signoff/early

# THE LAST STAGE AGAINST THE PENDING LIST
stage_checks: route
	$(MAKE) --no-print-directory stage_checks_run

stage_checks_run:
	mkdir -p $(CHECK_DIR)
	CHECK_STAGE=$(LAST_STAGE) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS)" CHECK_ODB=$(LAST_ODB) \
	  CHECK_SDC=constraints/impatiens_pfb_func.sdc CHECK_SUMMARY=$(CHECK_DIR)/stage_slow.txt \
	  PLATFORM_DIR=$(CHECK_RC_DIR) $(STAGE_CHECK_COMMAND) > $(CHECK_DIR)/stage_slow.log 2>&1
	CHECK_STAGE=$(LAST_STAGE) CHECK_CORNER=fast CHECK_LIBS="$(FAST_LIBS)" CHECK_ODB=$(LAST_ODB) \
	  CHECK_SDC=constraints/impatiens_pfb_func.sdc CHECK_SUMMARY=$(CHECK_DIR)/stage_fast.txt \
	  PLATFORM_DIR=$(CHECK_RC_DIR) $(STAGE_CHECK_COMMAND) > $(CHECK_DIR)/stage_fast.log 2>&1
	python3 scripts/check_stage.py --pending signoff/pending $(if $(ROUTED),--routed --drc-report $(ROUTER_REPORT)) \
	  $(CHECK_DIR)/stage_slow.txt $(CHECK_DIR)/stage_fast.txt

# The gate must reject a stage with unlisted negative slack.
stage_checks_bad:
	@if python3 scripts/check_stage.py --pending tests/cases/pending_empty tests/cases/stage_summary_bad.txt; then \
	  echo "check_stage passed a stage that it must reject"; exit 1; \
	else \
	  echo "check_stage rejected the bad stage, as it must"; \
	fi

# CLOCK TREES OF THE ROUTED STAGE
check_clocks: route
	python3 scripts/check_clocks.py --pending signoff/pending --level frozen $(REPORTS)/route_slow.rpt $(REPORTS)/route_fast.rpt $(REPORTS)/route_typical.rpt

# The check must reject release 1.0's clk_core tree, and each report in
# tests/cases/clock_reports, which breaks exactly one rule.
CLOCK_BAD_CASES = insertion skew cells stages net_slew parasitics unread_line no_clock_line no_tree_line \
  no_tree_nets_line no_slow_report

check_clocks_bad:
	@if python3 scripts/check_clocks.py tests/cases/clock_report_bad.rpt; then \
	  echo "check_clocks passed a report that it must reject"; exit 1; \
	else \
	  echo "check_clocks rejected the bad report, as it must"; \
	fi
	@for case in $(CLOCK_BAD_CASES); do \
	  if output=$$(python3 scripts/check_clocks.py tests/cases/clock_reports/$$case.rpt); then \
	    echo "check_clocks passed $$case.rpt, which it must reject"; exit 1; \
	  fi; \
	  if [ "$$(echo "$$output" | grep -c '^FAIL')" -ne 1 ]; then \
	    echo "$$output"; echo "$$case.rpt must fail exactly one rule"; exit 1; \
	  fi; \
	  echo "$$output" | grep '^FAIL'; echo "check_clocks rejected $$case.rpt, as it must"; \
	done

# CI: everything that runs on every landing, the frozen level first
ci: frozen_ci
	$(MAKE) --no-print-directory eco_ci

frozen_ci: tools_present function bench-l8 bench-xcheck bench-xcheck-fault synth place early check_floorplan check_floorplan_bad \
  route check_floorplan_routed check_clocks check_clocks_bad stage_checks stage_checks_bad equivalence_synth equivalence_layout equivalence_bad
	$(MAKE) --no-print-directory SCAN_STAGE=5_route scan_shift_sim scan_shift_sim_bad

# SIGN-OFF: both levels from the RTL to GDS, the sign-off command on each, and
# the project's own checks of what the command does not measure. The ECO
# level is judged after the frozen design's run.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final views pin_order frozen_ci crosstalk
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/impatiens_pfb
	$(MAKE) --no-print-directory eco_ci eco views_eco pin_order_eco pin_order_compare pin_order_handoff pin_order_handoff_bad
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/impatiens_pfb_eco
