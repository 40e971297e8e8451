# DESIGN

export DESIGN_NAME = impatiens_pfb
export PLATFORM = sky130hd

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/impatiens_pfb.v
export SDC_FILE = $(PROJECT_DIR)/constraints/impatiens_pfb_flow.sdc
# Kept under a name of our own: the flow unsets SDC_FILE before the clock
# tree, where the constraints are read again.
export FLOW_SDC_FILE = $(SDC_FILE)

# VIEWS

SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAM's LEF states no antenna values, so nets into it could break the
# rule in the GDS while the antenna check passes. The flow reads a run-time
# copy with a gate area on each input pin, made by the Makefile.
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/flow/kit/$(SRAM)_antenna.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# The SRAM has a typical view only, and it serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# LAYERS

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met2

include $(FLOW_SCRIPTS)/floorplan.mk
include $(FLOW_SCRIPTS)/place.mk
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
