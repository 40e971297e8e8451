# LEAF BUFFERS

# The leaf buffers are sized once more on the extracted routes at the slow
# corner, and the nets of those that change are routed again.
source [file join [file dirname [info script]] leaf_sizing.tcl]
global_route -start_incremental
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
write_spef $::env(RESULTS_DIR)/5_2_leaf_sizing.spef
read_spef $::env(RESULTS_DIR)/5_2_leaf_sizing.spef
set leaf_nets [dict create]
foreach inst [size_leaves "extracted routes"] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set leaf_nets [$net getName] $net }
  }
}
dict for {name net} $leaf_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Leaf sizing: [dict size $leaf_nets] nets routed again"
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

# SPACING OF THE RUNS INTO THE SRAMS

# After the last repair round, every net into an SRAM data, chip select or
# write enable pin, and every piece of a run cut by crosstalk_split.tcl, gets
# twice the layers' spacing and is routed again. Spacing given before the
# repair can stop it; given here, the repair is done.
create_ndr -name xt_spacing -spacing *2
set spaced {}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
  set into_sram 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]
        && [regexp {^(din|csb|web)[01]} [[$iterm getMTerm] getName]]} { set into_sram 1 }
  }
  if {$into_sram || [string match xt_split_net* [$net getName]]} { lappend spaced $net }
}
global_route -start_incremental
foreach net $spaced {
  assign_ndr -ndr xt_spacing -net [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "Crosstalk spacing: [llength $spaced] nets routed again at twice the spacing"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

# ANTENNAS

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# The database is written for plain timing, as sign-off reads it.
source $::env(XT_AIM_OFF_TCL)
