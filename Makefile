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

COMMON_SETTINGS = flow/config.mk $(SRAM_LEF)
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) flow/floorplan.mk flow/geometry.tcl
PLACE_SETTINGS = $(COMMON_SETTINGS) flow/place.mk flow/tie_padding.tcl
CTS_SETTINGS = $(COMMON_SETTINGS) $(FLOW_SDC_FILES) flow/cts.mk flow/pre_cts.tcl flow/tie_padding.tcl \
  flow/clock_tree.tcl flow/clock_balance.tcl flow/fanout_trees.tcl flow/geometry.tcl flow/cts.tcl \
  flow/crosstalk_split.tcl
ROUTE_SETTINGS = $(COMMON_SETTINGS) flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/leaf_sizing.tcl \
  flow/post_detail_route.tcl flow/power_recovery.tcl flow/tie_padding.tcl tools/routed_repair.tcl tools/crosstalk_aim.tcl tools/crosstalk_aim_off.tcl

.PHONY: all synth floorplan place cts route clock_arrivals crosstalk crosstalk_through crosstalk_through_bad final views views_eco pin_order pin_order_eco pin_order_compare pin_order_handoff pin_order_handoff_bad picture layout_picture layout_picture_eco check_floorplan check_floorplan_routed \
  check_floorplan_bad FORCE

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

# SRAM LEF

# A run-time copy of the SRAM's LEF with a gate area on every input pin, so
# that the antenna check sees the nets into the macro.
SRAM_LEF = $(FLOW_DIR)/kit/sky130_sram_1kbyte_1rw1r_32x256_8_antenna.lef
SRAM_LEF_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

$(SRAM_LEF): $(SRAM_LEF_SOURCE)
	mkdir -p $(dir $@)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test "$$(grep -c ANTENNAGATEAREA $@)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"

# FLOORPLAN

floorplan: $(STAMPS)/2_4_floorplan_pdn.sha256

# The flow reads the constraints from its results folder, so the copy there
# sources the file in place.
NETLIST_STEP = mkdir -p $(RESULTS) && cp $(NETLIST) $(RESULTS)/1_2_yosys.v \
  && echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc \
  && $(ORFS_COMMAND) do-1_synth

$(STAMPS)/1_synth.sha256: $(STAMPS)/synth.sha256 $(SRAM_LEF) FORCE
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
	$(call if_changed,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb $(PLACE_SETTINGS) flow/post_global_place.tcl flow/port_buffers.tcl flow/reset_synchronizers.tcl flow/scan_stitch.tcl,$(call flow_step,3_3_place_gp))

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
	$(call if_changed,place_report,$(RESULTS)/3_place.odb $(REPORT_SDC_FILES) flow/report_place.tcl flow/core_area.tcl,$(REPORT_STEP))

# STAGE REPORTS

# From the clock tree on, each stage is timed in the functional mode at the
# slow and fast corners, and at the typical corner for the clock pin slew,
# one corner a session. Parasitics are extracted with the kit's rules for
# the corner once the design is routed in detail.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CORNER_LIB_slow = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_typical = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_fast = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CORNER_RC_slow = $(RC_RULES).max.calibre
CORNER_RC_typical = $(RC_RULES).nom.calibre
CORNER_RC_fast = $(RC_RULES).min.calibre

report_corner = REPORT_STAGE=$(1) REPORT_CORNER=$(4) REPORT_ODB=$(2) REPORT_PARASITICS=$(3) REPORT_DIR=$(REPORTS) \
  REPORT_LIBS="$(CORNER_LIB_$(4)) $(SRAM_LIB)" REPORT_RC_RULES=$(CORNER_RC_$(4)) \
  REPORT_SDC=$(firstword $(REPORT_SDC_FILES)) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  $(STAGE_REPORT_COMMAND) > $(REPORTS)/$(1)_$(4).log 2>&1

stage_report = mkdir -p $(REPORTS) && $(call report_corner,$(1),$(2),$(3),slow) \
  && $(call report_corner,$(1),$(2),$(3),fast) && $(call report_corner,$(1),$(2),$(3),typical) \
  && cat $(REPORTS)/$(1)_slow.rpt $(REPORTS)/$(1)_fast.rpt $(REPORTS)/$(1)_typical.rpt

STAGE_REPORT_INPUTS = $(REPORT_SDC_FILES) flow/report_stage.tcl flow/geometry.tcl flow/core_area.tcl

# CLOCK TREE

cts: $(STAMPS)/cts_report.sha256

$(STAMPS)/cts_report.sha256: $(STAMPS)/4_1_cts.sha256 FORCE
	$(call if_changed,cts_report,$(RESULTS)/4_cts.odb $(STAGE_REPORT_INPUTS),$(call stage_report,cts,$(RESULTS)/4_cts.odb,placement))

$(STAMPS)/4_1_cts.sha256: $(STAMPS)/3_5_place_dp.sha256 FORCE
	$(call if_changed,4_1_cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_SETTINGS),$(call flow_step,4_1_cts,do-4_cts))

# ROUTING

route: $(STAMPS)/route_report.sha256

$(STAMPS)/5_1_grt.sha256: $(STAMPS)/4_1_cts.sha256 FORCE
	$(call if_changed,5_1_grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_SETTINGS),$(call flow_step,5_1_grt))

$(STAMPS)/5_2_route.sha256: $(STAMPS)/5_1_grt.sha256 FORCE
	$(call if_changed,5_2_route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_SETTINGS),$(call flow_step,5_2_route))

$(STAMPS)/5_3_fillcell.sha256: $(STAMPS)/5_2_route.sha256 FORCE
	$(call if_changed,5_3_fillcell,$(RESULTS)/5_2_route.odb $(ROUTE_SETTINGS),$(call flow_step,5_3_fillcell,do-5_route do-5_route.sdc))

ROUTE_REPORT = mkdir -p $(REPORTS) && $(ROUTE_EXCERPT_COMMAND) > $(REPORTS)/route_excerpt.rpt \
  && cat $(REPORTS)/route_excerpt.rpt && $(call stage_report,route,$(RESULTS)/5_route.odb,extracted)

$(STAMPS)/route_report.sha256: $(STAMPS)/5_3_fillcell.sha256 FORCE
	$(call if_changed,route_report,$(RESULTS)/5_route.odb $(STAGE_REPORT_INPUTS),$(ROUTE_REPORT))

# Arrival of every clk_core register clock pin at the slow corner on a routed
# database, with the tree cells above it, read with its stage report's
# extracted parasitics, and its summary against the skew budget. An analysis
# of where the skew lies; no check reads it.
clock_arrivals_run = ARRIVALS_ODB=$(1) ARRIVALS_SPEF=$(2) ARRIVALS_OUT=$(3).tsv ARRIVALS_LIBS="$(4)" \
  ARRIVALS_SDC=$(firstword $(REPORT_SDC_FILES)) $(ARRIVALS_COMMAND) > $(3).log 2>&1 \
  && python3 scripts/clock_arrivals.py $(3).tsv > $(3).txt && cat $(3).txt

clock_arrivals: route
	$(call clock_arrivals_run,$(RESULTS)/5_route.odb,$(REPORTS)/route_slow.spef,$(REPORTS)/route_slow_arrivals,$(CORNER_LIB_slow) $(SRAM_LIB))

# CROSSTALK

# The final database of a level timed with the layout tool's crosstalk model
# and without it, on one exact extraction with couplings by pairs: setup and
# hold at the slow corner and hold at the fast one (setup read there too), in
# the functional and the scan shift mode, one corner and mode a session. The
# session at the slow corner in the functional mode also counts the nets into
# SRAM pins that switching neighbours could flip. tools/crosstalk_report.py
# fails on a victim, on negative slack with crosstalk that signoff/pending
# does not list, on readings that differ by more than crosstalk, and on a
# session that did not finish.
XT_SESSIONS = slow_func slow_scan_shift fast_func fast_scan_shift
crosstalk_session = XT_ODB=$(2) XT_LIBS="$(3) $(SRAM_LIB)" XT_RC_RULES=$(4) XT_SETRC=$(5) \
  XT_SDC=constraints/impatiens_pfb_$(7).sdc XT_CORNER=$(6) XT_MODE=$(7) XT_COUNT=$(8) XT_OUT=$(1)/$(6)_$(7) \
  $(CROSSTALK_COMMAND) > $(1)/$(6)_$(7).log 2>&1 || { tail -20 $(1)/$(6)_$(7).log; exit 1; }
# $(1) folder, $(2) database, $(3) slow Liberty, $(4) slow rules, $(5) fast Liberty, $(6) fast rules,
# $(7) layer RC script, $(8) level
crosstalk_run = rm -rf $(1) && mkdir -p $(1) \
  && $(call crosstalk_session,$(1),$(2),$(3),$(4),$(7),slow,func,1) \
  && $(call crosstalk_session,$(1),$(2),$(3),$(4),$(7),slow,scan_shift,0) \
  && $(call crosstalk_session,$(1),$(2),$(5),$(6),$(7),fast,func,0) \
  && $(call crosstalk_session,$(1),$(2),$(5),$(6),$(7),fast,scan_shift,0) \
  && $(CROSSTALK_REPORT) --level $(8) --pending signoff/pending --count $(1)/slow_func \
       $(addprefix $(1)/,$(XT_SESSIONS)) > $(1)/summary.txt; status=$$?; cat $(1)/summary.txt; exit $$status

crosstalk: $(STAMPS)/6_report.sha256
	$(call crosstalk_run,$(REPORTS)/crosstalk,$(RESULTS)/6_final.odb,$(CORNER_LIB_slow),$(CORNER_RC_slow),\
	  $(CORNER_LIB_fast),$(CORNER_RC_fast),$(FLOW_HOME)/platforms/sky130hd/setRC.tcl,frozen)

# The victim count through the repeaters at the SRAM pins: the count above
# judges nets that end in SRAM pins, and a repeater beside a pin would take
# its net off that count while the coupled run before it stays. The session
# takes the crosstalk repeaters that drive SRAM pins out, routes the touched
# nets again and counts at the slow corner in the functional mode; the
# database is not written. tools/crosstalk_through.py fails on a victim that
# signoff/pending does not list, on router violations and on a session that
# did not finish. The bad input is the frozen layout with every crosstalk
# repeater taken out, the repair left out: the check must fail on victims.
# $(1) folder, $(2) database, $(3) slow Liberty, $(4) slow rules, $(5) layer RC script, $(6) level,
# $(7) pins (the repeaters at the SRAM pins) or all (every crosstalk repeater)
crosstalk_through_run = rm -rf $(1) && mkdir -p $(1) \
  && { XT_ODB=$(strip $(2)) XT_LIBS="$(strip $(3)) $(SRAM_LIB)" XT_RC_RULES=$(strip $(4)) XT_SETRC=$(strip $(5)) \
       XT_SDC=constraints/impatiens_pfb_func.sdc XT_THROUGH=$(strip $(7)) \
       $(CROSSTALK_THROUGH_COMMAND) > $(1)/session.log 2>&1 || { tail -20 $(1)/session.log; exit 1; }; } \
  && $(CROSSTALK_THROUGH_REPORT) --level $(strip $(6)) --pending signoff/pending $(1)/session.log > $(1)/summary.txt; \
  status=$$?; cat $(1)/summary.txt; exit $$status

crosstalk_through: $(STAMPS)/6_report.sha256
	$(call crosstalk_through_run,$(REPORTS)/crosstalk_through,$(RESULTS)/6_final.odb,$(CORNER_LIB_slow),\
	  $(CORNER_RC_slow),$(FLOW_HOME)/platforms/sky130hd/setRC.tcl,frozen,pins)

crosstalk_through_bad: $(STAMPS)/6_report.sha256
	@if ( $(call crosstalk_through_run,$(REPORTS)/crosstalk_through_bad,$(RESULTS)/6_final.odb,$(CORNER_LIB_slow),\
	  $(CORNER_RC_slow),$(FLOW_HOME)/platforms/sky130hd/setRC.tcl,frozen,all) ); then \
	  echo "crosstalk_through passed the frozen layout without its crosstalk repeaters"; exit 1; \
	elif grep -q '^FAIL: victims' $(REPORTS)/crosstalk_through_bad/summary.txt; then \
	  echo "crosstalk_through rejected the frozen layout without its crosstalk repeaters, as it must"; \
	else \
	  echo "crosstalk_through failed the bad input for another reason than victims"; exit 1; \
	fi

# FINAL DATABASE, DEF AND GDS

# The final database is written by the flow's last step. Sign-off reads the
# DEF written from it and the GDS streamed from it, whose pin shapes are also
# copied to the drawing datatype.
FINAL_DIR = $(FLOW_DIR)/final
FINAL_DEF = $(FINAL_DIR)/impatiens_pfb.def
FINAL_GDS = $(FINAL_DIR)/impatiens_pfb.gds

final: $(STAMPS)/final_gds.sha256

FINAL_STEP = $(ORFS_COMMAND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && mkdir -p $(FINAL_DIR) $(DEFS) \
  && STAGE_ODB=$(RESULTS)/6_final.odb STAGE_DEF=$(FINAL_DEF) $(WRITE_DEF_COMMAND) > /dev/null \
  && cp $(FINAL_DEF) $(DEFS)/6_final.def

$(STAMPS)/6_report.sha256: $(STAMPS)/5_3_fillcell.sha256 FORCE
	$(call if_changed,6_report,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(COMMON_SETTINGS),$(FINAL_STEP))

GDS_STEP = $(ORFS_COMMAND) do-gds && $(GDS_PIN_COMMAND) --top impatiens_pfb $(RESULTS)/6_final.gds $(FINAL_GDS)

$(STAMPS)/final_gds.sha256: $(STAMPS)/6_report.sha256 FORCE
	$(call if_changed,final_gds,$(RESULTS)/6_final.odb $(RESULTS)/6_final.def scripts/gds_pins.py,$(GDS_STEP))

# HAND-OFF VIEWS

# Both levels get the same views, each from its own final database and with
# its own kit: the frozen design with the installed one, the ECO with the
# updated Liberty and raised extraction rules.
VIEWS_DIR = $(FLOW_DIR)/views
MODE_SDC_FILES = constraints/impatiens_pfb_func.sdc constraints/impatiens_pfb_scan_shift.sdc

VIEWS_DIR_frozen = $(VIEWS_DIR)
VIEW_ODB_frozen = $(RESULTS)/6_final.odb
VIEW_DEF_frozen = $(FINAL_DEF)
VIEW_RC_DIR_frozen = $(FLOW_HOME)/platforms/sky130hd
VIEWS_DIR_eco = $(FLOW_DIR)/views_eco
VIEW_ODB_eco = $(ECO_RESULTS)/6_final.odb
VIEW_DEF_eco = $(ECO_FINAL_DEF)
VIEW_RC_DIR_eco = $(ECO_KIT)
$(foreach corner,slow typical fast,$(eval VIEW_LIB_frozen_$(corner) = $(CORNER_LIB_$(corner))) \
  $(eval VIEW_RC_frozen_$(corner) = $(CORNER_RC_$(corner))) \
  $(eval VIEW_LIB_eco_$(corner) = $$(ECO_LIB_$(corner))) $(eval VIEW_RC_eco_$(corner) = $$(ECO_RC_$(corner))))

view_common = VIEW_DIR=$(VIEWS_DIR_$(1)) VIEW_ODB=$(VIEW_ODB_$(1)) PLATFORM_DIR=$(VIEW_RC_DIR_$(1))

view_plain = $(call view_common,$(1)) VIEW_KIND=$(2) VIEW_LIBS="$(VIEW_LIB_$(1)_slow) $(SRAM_LIB)" \
  $(VIEW_COMMAND) > $(VIEWS_DIR_$(1))/$(2).log 2>&1

view_sdc = $(call view_common,$(1)) VIEW_KIND=sdc VIEW_MODE=$(2) VIEW_SDC_DIR=constraints \
  VIEW_LIBS="$(VIEW_LIB_$(1)_slow) $(SRAM_LIB)" $(VIEW_COMMAND) > $(VIEWS_DIR_$(1))/sdc_$(2).log 2>&1

view_timing = $(call view_common,$(1)) VIEW_KIND=timing VIEW_CORNER=$(2) VIEW_SDC_DIR=$(VIEWS_DIR_$(1))/sdc_without_drivers \
  VIEW_LIBS="$(VIEW_LIB_$(1)_$(2)) $(SRAM_LIB)" VIEW_RC_RULES=$(VIEW_RC_$(1)_$(2)) \
  $(VIEW_COMMAND) > $(VIEWS_DIR_$(1))/timing_$(2).log 2>&1

views_step = mkdir -p $(VIEWS_DIR_$(1))/sdc_without_drivers \
  && for file in $(REPORT_SDC_FILES) constraints/impatiens_pfb_scan_shift.sdc; do \
       sed '/set_driving_cell/d' $$file > $(VIEWS_DIR_$(1))/sdc_without_drivers/$$(basename $$file); done \
  && $(call view_plain,$(1),lef) && python3 scripts/lef_outline.py --def $(VIEW_DEF_$(1)) \
       $(VIEWS_DIR_$(1))/impatiens_pfb_abstract.lef $(VIEWS_DIR_$(1))/impatiens_pfb.lef \
  && $(call view_plain,$(1),netlist) \
  && $(call view_sdc,$(1),func) && $(call view_sdc,$(1),scan_shift) \
  && $(call view_timing,$(1),slow) && $(call view_timing,$(1),typical) && $(call view_timing,$(1),fast) \
  && ls -l $(VIEWS_DIR_$(1))

views: $(STAMPS)/views.sha256

$(STAMPS)/views.sha256: $(STAMPS)/6_report.sha256 FORCE
	$(call if_changed,views,$(RESULTS)/6_final.odb $(FINAL_DEF) $(REPORT_SDC_FILES) $(MODE_SDC_FILES) flow/views.tcl \
	  scripts/lef_outline.py,$(call views_step,frozen))

views_eco: $(STAMPS)/views_eco.sha256

$(STAMPS)/views_eco.sha256: $(STAMPS)/eco_final.sha256 FORCE
	$(call if_changed,views_eco,$(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DEF) $(ECO_KIT_FILES) $(REPORT_SDC_FILES) \
	  $(MODE_SDC_FILES) flow/views.tcl scripts/lef_outline.py,$(call views_step,eco))

# PIN ORDER

# The order of the pins along each edge, for the FFT's owner (the notch's two
# edges) and for the top's owner (the west and south edges), from each
# level's final layout.
pin_order: $(STAMPS)/pin_order.sha256

pin_order_step = mkdir -p $(VIEWS_DIR_$(1)) && PIN_ORDER_ODB=$(VIEW_ODB_$(1)) PIN_ORDER_DIR=$(VIEWS_DIR_$(1)) \
  $(PIN_ORDER_COMMAND) > $(VIEWS_DIR_$(1))/pin_order.log 2>&1 && cat $(VIEWS_DIR_$(1))/pin_order.log

$(STAMPS)/pin_order.sha256: $(STAMPS)/6_report.sha256 FORCE
	$(call if_changed,pin_order,$(RESULTS)/6_final.odb flow/pin_order.tcl flow/geometry.tcl,$(call pin_order_step,frozen))

pin_order_eco: $(STAMPS)/pin_order_eco.sha256

$(STAMPS)/pin_order_eco.sha256: $(STAMPS)/eco_final.sha256 FORCE
	$(call if_changed,pin_order_eco,$(ECO_RESULTS)/6_final.odb flow/pin_order.tcl flow/geometry.tcl,$(call pin_order_step,eco))

# The two levels' pin order files must be equal.
pin_order_compare: $(STAMPS)/pin_order.sha256 $(STAMPS)/pin_order_eco.sha256
	@for file in $(notdir $(wildcard $(VIEWS_DIR)/impatiens_pfb_pins_*.txt)); do \
	  cmp $(VIEWS_DIR)/$$file $(VIEWS_DIR_eco)/$$file || exit 1; done
	@test -n "$(wildcard $(VIEWS_DIR)/impatiens_pfb_pins_*.txt)" || { echo "no pin order files in $(VIEWS_DIR)"; exit 1; }
	@echo "pin order: the two levels' files are equal"

# Both levels' pin order files must equal release 1.0's, which the top is
# built against (handoff/pin_order, written by this flow from that release's
# final layout). The bad case moves one pin by 2 um in a copy.
HANDOFF_PINS = handoff/pin_order
PIN_ORDER_BAD_DIR = $(FLOW_DIR)/pin_order_bad

pin_order_handoff: $(STAMPS)/pin_order.sha256 $(STAMPS)/pin_order_eco.sha256
	python3 scripts/compare_pin_order.py $(HANDOFF_PINS) $(VIEWS_DIR)
	python3 scripts/compare_pin_order.py $(HANDOFF_PINS) $(VIEWS_DIR_eco)

pin_order_handoff_bad: $(STAMPS)/pin_order.sha256
	rm -rf $(PIN_ORDER_BAD_DIR) && mkdir -p $(PIN_ORDER_BAD_DIR) && cp $(VIEWS_DIR)/impatiens_pfb_pins_*.txt $(PIN_ORDER_BAD_DIR)/
	awk 'NR == 2 { $$5 = sprintf("%.3f", $$5 + 2.0) } { print }' $(VIEWS_DIR)/impatiens_pfb_pins_fft.txt \
	  > $(PIN_ORDER_BAD_DIR)/impatiens_pfb_pins_fft.txt
	@if python3 scripts/compare_pin_order.py $(HANDOFF_PINS) $(PIN_ORDER_BAD_DIR); then \
	  echo "compare_pin_order passed a moved pin"; exit 1; \
	else \
	  echo "compare_pin_order rejected the moved pin, as it must"; \
	fi

# PICTURE AND CHECKS

picture: $(FLOW_DIR)/place.png

LEF_FILES = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(SRAM_LEF_SOURCE)

$(FLOW_DIR)/place.png: $(STAMPS)/3_5_place_dp.sha256
	mkdir -p $(REPORTS) && PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$(DEFS)/3_5_place_dp.def PICTURE_FILE=$@ \
	  $(PICTURE_COMMAND) > $(REPORTS)/picture.log 2>&1

# The routed layout as drawn in the GDS, for the README.
layout_picture: $(STAMPS)/final_gds.sha256
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_GDS) $(FLOW_DIR)/layout.png

layout_picture_eco: $(STAMPS)/eco_gds.sha256
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_FINAL_GDS) $(FLOW_DIR)/layout_eco.png

check_floorplan: $(STAMPS)/3_5_place_dp.sha256
	$(CHECK_COMMAND) --def $(DEFS)/3_5_place_dp.def --lef $(LEF_FILES) --settings flow/config.mk flow/floorplan.mk

# The routed layout, filled, against the same rules and the utilization target.
check_floorplan_routed: $(STAMPS)/5_3_fillcell.sha256
	$(CHECK_COMMAND) --routed --def $(DEFS)/5_3_fillcell.def --lef $(LEF_FILES) --settings flow/config.mk flow/floorplan.mk

# The check must reject this small layout, which breaks most of its rules.
check_floorplan_bad:
	@if $(CHECK_COMMAND) --def tests/cases/check_floorplan_bad.def --lef $(LEF_FILES) --settings flow/config.mk flow/floorplan.mk; then \
	  echo "check_floorplan passed a layout that it must reject"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad layout, as it must"; \
	fi

include tools/equivalence.mk
include tb/bench.mk
include checks.mk
include eco.mk
include tools/scan.mk
