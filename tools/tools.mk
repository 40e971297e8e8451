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

# The router cures antenna faults at the end of its own run with metal bridges
# alone (-bridge_antennas): its other cures, gates with an open output and
# repeaters, load long nets after timing repair.
ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -bridge_antennas" \
  ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl) \
  XT_AIM_TCL=$(abspath tools/crosstalk_aim.tcl) XT_AIM_OFF_TCL=$(abspath tools/crosstalk_aim_off.tcl) \
  ROUTED_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

WRITE_DEF_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/write_def.tcl

# ECO

# The ECO script sources the layout tool's repair on routed wires from here.
ECO_REPAIR_FILES = tools/eco_repair.tcl tools/crosstalk_aim.tcl tools/crosstalk_aim_off.tcl
ECO_COMMAND = ECO_REPAIR_TCL=tools/eco_repair.tcl ECO_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -bridge_antennas" \
  $(LAYOUT) -threads $(THREADS) -exit flow/eco.tcl

# The flow's last steps as a variant of its own, on the updated kit.
ECO_ORFS_COMMAND = $(ORFS_COMMAND) FLOW_VARIANT=eco \
  SLOW_LIB_FILES="$(abspath $(ECO_LIB_slow)) $(SRAM_LIB)" FAST_LIB_FILES="$(abspath $(ECO_LIB_fast)) $(SRAM_LIB)" \
  SET_RC_TCL=$(abspath $(ECO_KIT)/setRC.tcl) RCX_RULES=$(abspath $(ECO_RC_slow))

# REPORTS, PICTURES AND CHECKS

REPORT_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/report_place.tcl
STAGE_REPORT_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/report_stage.tcl
ARRIVALS_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/clock_arrivals.tcl
# Crosstalk analysis of a routed database: the layout tool's crosstalk model
# and its count of nets into blocks that switching neighbours could flip.
CROSSTALK_COMMAND = $(LAYOUT) -threads $(THREADS) -exit tools/crosstalk.tcl
CROSSTALK_FILES = tools/crosstalk.tcl
# The analysis's summary and judgement, read from the layout tool's logs.
CROSSTALK_REPORT = python3 tools/crosstalk_report.py
# The same count with the crosstalk repeaters at the SRAM pins taken out in
# the session, and its judgement.
CROSSTALK_THROUGH_COMMAND = $(LAYOUT) -threads $(THREADS) -exit tools/crosstalk_through.tcl
CROSSTALK_THROUGH_REPORT = python3 tools/crosstalk_through.py

# Excerpts of the layout tool's logs: run time of each stage, global-route
# overflow, diodes, and the router's violations and antenna checks.
FLOW_LOGS = $(FLOW_DIR)/logs/sky130hd/impatiens_pfb/base
ROUTE_EXCERPT_COMMAND = ( for step in 3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell; do \
    echo "$$step $$(grep -h 'Elapsed time' $(FLOW_LOGS)/$$step.log)"; done; \
  grep -h -E '^Total |GRT-9011|GRT-1288|GRT-0012|GRT-0015' $(FLOW_LOGS)/5_1_grt.log; \
  grep -h -E 'Number of violations|DRT-9910|DRT-9950|ANT-000[12]' $(FLOW_LOGS)/5_2_route.log | tail -6 )

VIEW_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/views.tcl
PIN_ORDER_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/pin_order.tcl

# The GDS is merged by KLayout in the flow's own step; its pin shapes are then
# copied to the drawing datatype by KLayout's Python module.
GDS_PIN_COMMAND = $(PYTHON_EXE) scripts/gds_pins.py

PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -exit flow/picture.tcl
CHECK_COMMAND = python3 scripts/check_floorplan.py

# SIMULATION

SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(addprefix -D,$(4)) $(addprefix -v ,$(3)) $(2)

# STAGE CHECKS

STAGE_CHECK_COMMAND = $(LAYOUT) -threads $(THREADS) -exit flow/stage_checks.tcl

# TOOLS PRESENT

TOOL_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout

.PHONY: tools_present
tools_present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
