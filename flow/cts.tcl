# REPAIR AFTER THE TREE

# The constraints are read again once the tree stands, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

# Runs into the SRAMs are cut into pieces before routing, so that switching
# neighbours can flip none of them; see crosstalk_split.tcl.
source [file join [file dirname [info script]] crosstalk_split.tcl]
split_sram_inputs 400 sky130_fd_sc_hd__buf_4
detailed_placement
xt_mend_pieces 400 sky130_fd_sc_hd__buf_4 4
