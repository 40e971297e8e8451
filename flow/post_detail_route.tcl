# REPAIR ON ROUTED WIRES

# Slew and capacitance are repaired once more on the extracted wires, whose
# detours global routing did not foresee, with the nets that this touches
# routed again. The layout tool's own command for it is named in tools/.
source $::env(ROUTED_REPAIR_TCL)

# ANTENNAS

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  incr antenna_rounds
}
