# LEAF BUFFERS

source [file join [file dirname [info script]] leaf_sizing.tcl]
global_route -start_incremental
size_leaves "global routes"
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS

# Diodes go in on the global routes with a 30% margin under the ratios, since
# wires that the detailed router lengthens would otherwise break them again.
# Diodes alone: the other cures add loads to long nets after timing repair.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
