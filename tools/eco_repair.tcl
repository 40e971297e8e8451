# Sourced by flow/eco.tcl. laypnr repairs slew, capacitance, setup and hold on
# wires extracted with the updated kit's raised slow-corner rules, routes the
# touched nets again and takes back a round that ends worse. Margins are those
# of the frozen design's repair on routed wires.
repair_routed_timing -rounds 3 -more_rounds -hold_margin 0.05 -skip_antennas \
  -extract_args [list -ext_model_file $::env(ECO_RC_RULES)] \
  -design_args [list -slew_margin 10 -cap_margin 10] \
  -route_args $::env(ECO_ROUTE_ARGS)
