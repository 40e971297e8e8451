# CLOCK ARRIVALS OF A ROUTED STAGE

# Writes, for every register clock pin of clk_core, its arrival at the
# report's corner and the tree cells above it (leaf driver, local driver and
# tap), read with the stage report's extracted parasitics. It changes
# nothing; scripts/clock_arrivals.py summarizes the table. One corner a
# session, as the stage report.
foreach lib $::env(ARRIVALS_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVALS_ODB)
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)

# The cells that drive a pin's net, up to the tree's root: each step takes the
# driver's clock input (A of a buffer, CLK of a clock gate).
proc drivers_above {pin} {
  set chain {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { break }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} { break }
    set cell [get_cells -of_objects $driver]
    lappend chain [get_full_name $cell]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_name $input] in {A CLK}} { set pin $input }
    }
    if {$pin eq ""} { break }
  }
  return $chain
}

set table [open $::env(ARRIVALS_OUT) w]
puts $table "pin\tarrival_ns\tleaf_driver\tlocal_driver\ttap"
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "clock arrivals: [get_full_name $pin] has no arrival"
  }
  set chain [drivers_above $pin]
  set tap ""
  foreach cell $chain {
    if {[regexp {^clock_tap_\d+_\d+_\d+$} $cell]} { set tap $cell; break }
  }
  if {$tap eq ""} { error "clock arrivals: no tap above [get_full_name $pin] ($chain)" }
  puts $table [format "%s\t%.4f\t%s\t%s\t%s" [get_full_name $pin] $arrival [lindex $chain 0] [lindex $chain 1] $tap]
}
close $table
