# LEAF BUFFERS AND POWER RECOVERY

# The leaf buffers are sized once more on the extracted routes at the slow
# corner, cells with over 1 ns of setup slack take smaller sizes
# (power_recovery.tcl), and the nets of all that change are routed again.
source [file join [file dirname [info script]] leaf_sizing.tcl]
global_route -start_incremental
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
write_spef $::env(RESULTS_DIR)/5_2_leaf_sizing.spef
read_spef $::env(RESULTS_DIR)/5_2_leaf_sizing.spef
set leaf_nets [dict create]
foreach inst [size_leaves "extracted routes" 1] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set leaf_nets [$net getName] $net }
  }
}
source [file join [file dirname [info script]] power_recovery.tcl]
foreach inst [recover_power "extracted routes"] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set leaf_nets [$net getName] $net }
  }
}
dict for {name net} $leaf_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Leaf sizing and power recovery: [dict size $leaf_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

# From here on the routed repair times and repairs with crosstalk counted
# (the layout tool's settings are named in tools/).
source $::env(XT_AIM_TCL)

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

# The database is written for plain timing, as sign-off reads it.
source $::env(XT_AIM_OFF_TCL)
