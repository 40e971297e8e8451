include tools/tools.mk

LANES ?= 16
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC = constraints/impatiens_pfb_flow.sdc
FLOW_SDC_FILES = $(FLOW_SDC) constraints/impatiens_pfb_interfaces.sdc
REPORT_SDC_FILES = constraints/impatiens_pfb_func.sdc constraints/impatiens_pfb_interfaces.sdc

SYNTH_DIR = build/synth
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/sky130hd/impatiens_pfb/base
REPORTS = $(FLOW_DIR)/reports
DEFS = $(FLOW_DIR)/def
STAMPS = $(FLOW_DIR)/stamps
NETLIST = $(SYNTH_DIR)/impatiens_pfb.v

COMMON_SETTINGS = flow/config.mk
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) flow/floorplan.mk flow/geometry.tcl
PLACE_SETTINGS = $(COMMON_SETTINGS) flow/place.mk

.PHONY: all synth floorplan place picture check_floorplan check_floorplan_bad FORCE

all: place picture check_floorplan

# RESTART BY CONTENT

# A step runs again only when the hash of its inputs differs from the one kept
# after its last good run. Its outputs are inputs of the next step, so a step
# that reproduces its results leaves the later steps alone.
define if_changed
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; then \
	  echo "$(1): inputs unchanged"; rm $(STAMPS)/$(1).new; \
	else \
	  echo "$(1): running"; \
	  ( $(3) ) || exit 1; \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
	fi
endef

# One step of the layout flow, with a DEF of its result.
flow_step = $(ORFS_COMMAND) do-$(1) $(2) && mkdir -p $(DEFS) \
  && STAGE_ODB=$(RESULTS)/$(1).odb STAGE_DEF=$(DEFS)/$(1).def $(WRITE_DEF_COMMAND) > /dev/null

# SYNTHESIS

synth: $(STAMPS)/synth.sha256

SYNTH_STEP = test -n "$(RTL_FILES)" && mkdir -p $(SYNTH_DIR) && $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 \
  && cat $(SYNTH_DIR)/cells_by_unit.rpt

$(STAMPS)/synth.sha256: FORCE
	$(call if_changed,synth,$(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl,$(SYNTH_STEP))

# FLOORPLAN

floorplan: $(STAMPS)/2_4_floorplan_pdn.sha256

# The flow reads the constraints from its results folder, so the copy there
# sources the file in place.
NETLIST_STEP = mkdir -p $(RESULTS) && cp $(NETLIST) $(RESULTS)/1_2_yosys.v \
  && echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc \
  && $(ORFS_COMMAND) do-1_synth

$(STAMPS)/1_synth.sha256: $(STAMPS)/synth.sha256 FORCE
	$(call if_changed,1_synth,$(NETLIST) $(FLOW_SDC_FILES) $(COMMON_SETTINGS),$(NETLIST_STEP))

$(STAMPS)/2_1_floorplan.sha256: $(STAMPS)/1_synth.sha256 FORCE
	$(call if_changed,2_1_floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOORPLAN_SETTINGS) flow/outline.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/sram_drivers.tcl flow/pins.tcl,$(call flow_step,2_1_floorplan))

$(STAMPS)/2_2_floorplan_macro.sha256: $(STAMPS)/2_1_floorplan.sha256 FORCE
	$(call if_changed,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_1_floorplan.sdc $(FLOORPLAN_SETTINGS) flow/macros.tcl,$(call flow_step,2_2_floorplan_macro))

$(STAMPS)/2_3_floorplan_tapcell.sha256: $(STAMPS)/2_2_floorplan_macro.sha256 FORCE
	$(call if_changed,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb $(FLOORPLAN_SETTINGS) flow/tapcell.tcl,$(call flow_step,2_3_floorplan_tapcell))

$(STAMPS)/2_4_floorplan_pdn.sha256: $(STAMPS)/2_3_floorplan_tapcell.sha256 FORCE
	$(call if_changed,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb $(FLOORPLAN_SETTINGS) flow/pdn.tcl,$(call flow_step,2_4_floorplan_pdn,do-2_floorplan do-2_floorplan.sdc))

# PLACEMENT

place: $(STAMPS)/place_report.sha256

$(STAMPS)/3_1_place_gp_skip_io.sha256: $(STAMPS)/2_4_floorplan_pdn.sha256 FORCE
	$(call if_changed,3_1_place_gp_skip_io,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_SETTINGS),$(call flow_step,3_1_place_gp_skip_io))

$(STAMPS)/3_2_place_iop.sha256: $(STAMPS)/3_1_place_gp_skip_io.sha256 FORCE
	$(call if_changed,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb $(PLACE_SETTINGS),$(call flow_step,3_2_place_iop))

$(STAMPS)/3_3_place_gp.sha256: $(STAMPS)/3_2_place_iop.sha256 FORCE
	$(call if_changed,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb $(PLACE_SETTINGS) flow/scan_stitch.tcl,$(call flow_step,3_3_place_gp))

$(STAMPS)/3_4_place_resized.sha256: $(STAMPS)/3_3_place_gp.sha256 FORCE
	$(call if_changed,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb $(PLACE_SETTINGS),$(call flow_step,3_4_place_resized))

$(STAMPS)/3_5_place_dp.sha256: $(STAMPS)/3_4_place_resized.sha256 FORCE
	$(call if_changed,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb $(PLACE_SETTINGS),$(call flow_step,3_5_place_dp,do-3_place do-3_place.sdc))

# Placement is timed at the slow corner in the functional mode, as sign-off will.
REPORT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
REPORT_STEP = mkdir -p $(REPORTS) && REPORT_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(REPORTS) \
  REPORT_LIBS="$(REPORT_LIBS)" REPORT_SDC=$(firstword $(REPORT_SDC_FILES)) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  $(REPORT_COMMAND) > $(REPORTS)/place_report.log 2>&1 && cat $(REPORTS)/place_summary.rpt

$(STAMPS)/place_report.sha256: $(STAMPS)/3_5_place_dp.sha256 FORCE
	$(call if_changed,place_report,$(RESULTS)/3_place.odb $(REPORT_SDC_FILES) flow/report_place.tcl,$(REPORT_STEP))

# PICTURE AND CHECKS

picture: $(FLOW_DIR)/place.png

LEF_FILES = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

$(FLOW_DIR)/place.png: $(STAMPS)/3_5_place_dp.sha256
	mkdir -p $(REPORTS) && PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$(DEFS)/3_5_place_dp.def PICTURE_FILE=$@ \
	  $(PICTURE_COMMAND) > $(REPORTS)/picture.log 2>&1

check_floorplan: $(STAMPS)/3_5_place_dp.sha256
	$(CHECK_COMMAND) --def $(DEFS)/3_5_place_dp.def --lef $(LEF_FILES) --settings flow/config.mk flow/floorplan.mk

# The check must reject this small layout, which breaks most of its rules.
check_floorplan_bad:
	@if $(CHECK_COMMAND) --def tests/cases/check_floorplan_bad.def --lef $(LEF_FILES) --settings flow/config.mk flow/floorplan.mk; then \
	  echo "check_floorplan passed a layout that it must reject"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad layout, as it must"; \
	fi

include tools/equivalence.mk
