# Sourced by flow/post_detail_route.tcl. laypnr repairs slew, capacitance,
# setup and hold on extracted wires, routes the touched nets again and
# extracts anew, and takes back a round that ends worse. The slow corner's
# rules are used, as sign-off's slow corner uses them. Its extraction read
# the scan enable's leaf nets up to 6% faster than sign-off's, so slew and
# capacitance keep a margin of 10%. Antenna faults are left to the flow's
# hook, which cures them with diodes alone.
# The hold margin is 0.01 ns: under the crosstalk aim the hold slack already
# holds what switching neighbours take, so a larger margin is paid twice
# (laypnr's RSZ-9967). At 0.05 ns the repair padded endpoints that met hold
# and missed the margin alone: 54 of 71 with 773 hold buffers on the frozen
# level, all 171 with 470 on the ECO level (runs/crosstalk-2.rst, trial X13),
# on scan paths whose flops toggle in functional mode.
repair_routed_timing -rounds 3 -more_rounds -hold_margin 0.01 -skip_antennas \
  -extract_args [list -ext_model_file $::env(ROUTED_RC_RULES)] \
  -design_args [list -slew_margin 10 -cap_margin 10] \
  -route_args [list -verbose 1 -bridge_antennas]
