# CROSSTALK ANALYSIS OF A ROUTED DATABASE

# Times one routed database at one corner in one mode, with the layout
# tool's crosstalk model and without it, in one session and on one exact
# extraction that keeps couplings by pairs of nets. It changes nothing in
# the database.
#
# The readings:
#   crosstalk  the model's crosstalk terms on: switching neighbours put late
#              edges off and bring early edges forward by each net's share
#              of coupled wire and the nets whose timing windows meet it.
#   quiet      the same aim with the crosstalk terms off.
#   plain      the aim off: a plain timing of the same parasitics.
# Both aimed readings keep the plain factor on data (share 1, early 1) and
# leave the model's fitted terms out (stacks, floors, kicks, further holds),
# which are not crosstalk, so that the two differ only in the crosstalk
# terms. The quiet reading is written beside the plain one, so that the
# report can show that they are equal.
#
# With XT_COUNT = 1 the session also counts the nets into SRAM pins that
# switching neighbours could flip. The count is the layout tool's: its
# repair on routed wires prices every net exactly (-exact -pairs) and warns
# with the count before it repairs anything. It runs inside a trial that is
# taken back, with its setup and hold repair and its design repair left
# out, so the database stays as it was read.
#
# Outputs, with XT_OUT as prefix:
#   .tsv        one line a reading: worst setup and hold slack, total
#               negative slack, failing ends, clk_core insertion and skew
#   _paths.rpt  the worst setup and hold path of the crosstalk reading, and
#               the same ends in the other two readings
#   _failing.tsv  every end that misses setup in the crosstalk reading
#   .spef       the exact extraction with couplings by pairs

foreach lib $::env(XT_LIBS) {
  read_liberty $lib
}
read_db $::env(XT_ODB)
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
source $::env(XT_SETRC)

set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
set_signoff_parts -layout 0 -fitted_terms 0 -crosstalk_terms 1

extract_parasitics -exact -pairs -ext_model_file $::env(XT_RC_RULES)
write_spef $::env(XT_OUT).spef
read_spef -keep_capacitive_coupling $::env(XT_OUT).spef

set clock_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"]
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk0 || name == clk1"]

proc clock_spread {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "crosstalk: [get_full_name $pin] has no clock arrival"
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  return [list $high [expr {$high - $low}]]
}

proc failing_ends {kind} {
  set count 0
  set flag [expr {$kind eq "max" ? "-max" : "-min"}]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

set table [open $::env(XT_OUT).tsv w]
puts $table "reading\tcorner\tmode\tsetup_ns\thold_ns\ttns_ns\tsetup_ends\thold_ends\tinsertion_ns\tskew_ns"
set paths [open $::env(XT_OUT)_paths.rpt w]

proc reading {name} {
  global table paths clock_pins sram_clock_pins worst_setup_end worst_hold_end
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  lassign [clock_spread [concat $clock_pins $sram_clock_pins]] insertion skew
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%d\t%d\t%.4f\t%.4f" $name $::env(XT_CORNER) $::env(XT_MODE) \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $tns] \
    [failing_ends max] [failing_ends min] $insertion $skew]
  if {$name eq "crosstalk"} {
    report_failing_paths -format tsv -bits -file $::env(XT_OUT)_failing.tsv
    set worst_setup_end [get_property [lindex [find_timing_paths -path_delay max] 0] endpoint]
    set worst_hold_end [get_property [lindex [find_timing_paths -path_delay min] 0] endpoint]
  }
  puts $paths "==== reading $name: worst setup path of the crosstalk reading"
  set fd [open $::env(XT_OUT)_paths.tmp w]; close $fd
  report_checks -path_delay max -to $worst_setup_end -format full_clock_expanded -fields {slew capacitance} -digits 3 > $::env(XT_OUT)_paths.tmp
  set fd [open $::env(XT_OUT)_paths.tmp]; puts $paths [read $fd]; close $fd
  puts $paths "==== reading $name: worst hold path of the crosstalk reading"
  report_checks -path_delay min -to $worst_hold_end -format full_clock_expanded -fields {slew capacitance} -digits 3 > $::env(XT_OUT)_paths.tmp
  set fd [open $::env(XT_OUT)_paths.tmp]; puts $paths [read $fd]; close $fd
  file delete $::env(XT_OUT)_paths.tmp
}

reading crosstalk
set_signoff_parts -crosstalk_terms 0
reading quiet
set_signoff_aim -off
reading plain
close $table
close $paths

if {[info exists ::env(XT_COUNT)] && $::env(XT_COUNT) == 1} {
  set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
  set_signoff_parts -layout 0 -fitted_terms 0 -crosstalk_terms 1
  puts "crosstalk: victim count begins"
  begin_trial
  repair_routed_timing -rounds 1 -skip_hold -skip_design -skip_antennas -setup_margin -100 \
    -extract_args [list -exact -pairs -ext_model_file $::env(XT_RC_RULES)]
  end_trial -undo
  puts "crosstalk: victim count ends"
}
puts "crosstalk: done"
