# REPAIR AFTER THE TREE

# The constraints are read again once the tree stands, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
