# POWER OF THE CROSSTALK REPEATERS BY CLASS OF SRAM PIN

# Writes, for every repeater that flow/crosstalk_split.tcl added, the SRAM
# pin that its chain reaches and its power at the typical corner, with the
# timer's default activity on every net (no workload is read, so slot and
# coefficient data that change in a few cycles of a frame read far busier
# than they are: an upper estimate). scripts/repair_power.py sums it by
# class. It changes nothing.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(POWER_SETRC)
extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
write_spef $::env(POWER_OUT).spef
read_spef $::env(POWER_OUT).spef

proc chain_end {inst} {
  # Follows the repeater's output through later repeaters, and buffers that
  # the repairs put between them, to the SRAM pin.
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    set next ""
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match *u_macro [get_name $cell]]} { return [get_full_name $pin] }
      if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [get_property $cell ref_name]]} { set next $cell }
    }
    if {$next eq ""} { return "" }
    set inst $next
  }
  return ""
}

set table [open $::env(POWER_OUT).tsv w]
puts $table "repeater\tsram_pin"
set repeaters [get_cells xt_split*]
foreach inst $repeaters {
  puts $table "[get_full_name $inst]\t[chain_end $inst]"
}
close $table
report_power -instances $repeaters -digits 8 > $::env(POWER_OUT)_instances.rpt
report_power -digits 6 > $::env(POWER_OUT)_design.rpt
