# CLOCK TREE

# clk_core's tree is built from the floorplan by clock_tree.tcl ahead of the
# tree builder, which then makes only clk_reg's tree. Leaves of 12 registers
# at most keep its clock pins within the typical corner's slew limit.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -buf_list {sky130_fd_sc_hd__clkbuf_16} -sink_clustering_size 12 -sink_clustering_max_diameter 40

# Port delays follow the built tree, so timing repair waits for the constraints
# to be read again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1
