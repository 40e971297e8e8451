# GLOBAL ROUTE

# Layer adjustments and antenna repair are set in the hooks, since the placer
# reads the adjustments stored at the floorplan.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# DETAILED ROUTE

# Antenna faults left after detailed routing are cured with diodes alone in
# the hook, since other cures load long nets that timing repair has finished.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
