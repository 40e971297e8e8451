source [file join [file dirname [info script]] tie_padding.tcl]

# ROUTING RESOURCES

# The bands beside the SRAM rows carry most of the horizontal wiring, and the
# channels between macros all of the vertical wiring across the rows, so the
# adjustments are kept low.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1

# REPAIR MARGINS

# The repair on the global routes keeps a margin under the slew (30%) and
# capacitance (20%) limits, for the detours of detailed routing and the diodes that
# come after it. Placement keeps none, so that it adds no buffers to the
# channels before the routes are known.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
