# GLOBAL PLACEMENT

# Cells cover about a quarter of the free core, so the density target spreads
# them only as far as timing and routing ask.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Port buffers go next to their pins, then the scan chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# DETAILED PLACEMENT

export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
