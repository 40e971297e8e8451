# Facts about one layout stage that CI holds against the pending list. Each
# line of the summary is a key and a value.

set stage $::env(CHECK_STAGE)
set summary [open $::env(CHECK_SUMMARY) w]

# One corner a session, as sign-off times them.
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# After the tree, port budgets count from the mean clock arrival.
set ::clock_tree_built [expr {[string compare $stage 4] >= 0}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT

set placement_errors 0
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  set placement_errors 1
}
puts $summary "placement_errors $placement_errors"

# MACROS

# A macro must be placed and fixed inside the die, unrotated, on the
# manufacturing grid, and clear of every other macro.
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set legal 1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set legal 0 }
  if {[$inst getOrient] ni {R0 MX MY R180}} { set legal 0 }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { set legal 0 }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { set legal 0 }
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set legal 0
    }
  }
  lappend macros $box
  if {!$legal} {
    puts "illegal macro [$inst getName]"
    incr illegal
  }
}
puts $summary "macros [llength $macros]"
puts $summary "illegal_macros $illegal"

# SUPPLIES

set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $summary "unconnected_supply_pins $unconnected"

# ROUTING

# Before detailed routing every net counts as unrouted, so the figure is kept
# only from that stage on.
if {[string compare $stage 5_2] >= 0} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $summary "unrouted_nets $unrouted"
}

# TIMING

foreach {check delay} {setup max hold min} {
  puts $summary [format "%s_%s_wns %.3f" $check $corner [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
close $summary
