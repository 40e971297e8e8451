# Command lines of the synthesis, layout and picture tools. The Makefile names
# only the variables below.

THREADS ?= 8

SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
VIEWER = openroad

# SYNTHESIS

SYNTH_COMMAND = SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) PFB_LANES=$(LANES) \
  RTL_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(FLOW_SDC) \
  $(SYNTHESIS) --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl

# LAYOUT

ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

WRITE_DEF_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/write_def.tcl

# REPORTS, PICTURES AND CHECKS

REPORT_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/report_place.tcl
STAGE_REPORT_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/report_stage.tcl

PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -exit flow/picture.tcl
CHECK_COMMAND = python3 scripts/check_floorplan.py

# SIMULATION

SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(addprefix -D,$(4)) $(addprefix -v ,$(3)) $(2)

# STAGE CHECKS

STAGE_CHECK_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/stage_checks.tcl
