# Sourced by flow/post_detail_route.tcl. laypnr repairs slew, capacitance,
# setup and hold on extracted wires, routes the touched nets again and
# extracts anew, and takes back a round that ends worse. The slow corner's
# rules are used, as sign-off's slow corner uses them. Its extraction read
# the scan enable's leaf nets up to 6% faster than sign-off's, so slew and
# capacitance keep a margin of 10%. Antenna faults are left to the flow's
# hook, which cures them with diodes alone.
repair_routed_timing -rounds 3 -more_rounds -hold_margin 0.05 -skip_antennas \
  -extract_args [list -ext_model_file $::env(ROUTED_RC_RULES)] \
  -design_args [list -slew_margin 10 -cap_margin 10] \
  -route_args [list -verbose 1 -bridge_antennas]
