# LEAF BUFFERS

# The leaf buffers are sized once more on the extracted routes at the slow
# corner, and the nets of those that change are routed again.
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

# The clock tree's nets are closed to repair, and a closed net gets no
# diode. A tree net's wires can still break the antenna rule after the
# repair's rounds (clock_branch_6_0_out at a tap's pad, ratio 562 against
# 400 on met3, in runs/crosstalk-3.rst, trial X24), so the tree's nets are
# opened for the diodes alone and closed again.
proc open_tree_nets {} {
  set opened {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net isSpecial]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_* [[$iterm getInst] getName]]} {
        $net setDoNotTouch 0
        lappend opened $net
        break
      }
    }
  }
  return $opened
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  set opened [open_tree_nets]
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
  foreach net $opened { $net setDoNotTouch 1 }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# The database is written for plain timing, as sign-off reads it.
source $::env(XT_AIM_OFF_TCL)
