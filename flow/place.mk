# GLOBAL PLACEMENT

# Cells cover about a quarter of the free core, so the density target spreads
# them only as far as timing and routing ask.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
