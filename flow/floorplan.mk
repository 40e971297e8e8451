# OUTLINE

export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FLOORPLAN_UTILIZATION = 0.55
# Final cells and taps over synthesized cells: scan flops and taps give 1.36 at
# placement, and the clock tree with its repair about 5% more.
export FLOORPLAN_CELL_GROWTH = 1.43
# Cells and taps of route-3 in um2, written in at RTL freeze to fix the outline.
export FLOORPLAN_CELL_AREA = 1201315

# The flow's setup repair before placement would buffer and resize on wire-load
# guesses, the SRAM address drivers among them. It only strips the synthesis
# buffers here, and repair waits for placement.
export REMOVE_ABC_BUFFERS = 1

# SCAN, SRAM DRIVERS AND PINS

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl

# MACROS, TAPS AND GRID

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
