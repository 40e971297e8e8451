# CLOCK TREE

# Port delays follow the built tree, so timing repair waits for the constraints
# to be read again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1
