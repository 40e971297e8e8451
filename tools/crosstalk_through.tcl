# VICTIM COUNT THROUGH THE REPEATERS AT THE SRAM PINS

# The count of tools/crosstalk.tcl judges the nets that end in SRAM pins. The
# flow cuts each long run into an SRAM pin with repeaters
# (flow/crosstalk_split.tcl), and a repeater that stands beside the pin
# would take the net off that count while the coupled run before it stays.
# This session takes out, in the session only, the crosstalk repeaters
# (xt_split*) whose output drives an SRAM pin, so that the piece before
# each reaches the pin; routes the touched nets again; and then counts, as
# tools/crosstalk.tcl does, the nets into SRAM pins that switching
# neighbours could flip, on an exact extraction with couplings by pairs.
# The pieces further up, which end in a repeater's input, are not judged.
# The database is not written.
#
# XT_THROUGH = pins  the repeaters beside the SRAM pins (the check)
#              all   every crosstalk repeater: the repair left out, the bad
#                    input on which the check must fail
#
# Lines for tools/crosstalk_through.py:
#   crosstalk-through: N repeaters taken out (KIND COUNT ...)
#   crosstalk-through: N of them left
#   crosstalk-through: N nets routed again
#   crosstalk-through: victim count begins / ends

foreach lib $::env(XT_LIBS) {
  read_liberty $lib
}
read_db $::env(XT_ODB)
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
source $::env(XT_SETRC)

set block [ord::get_db_block]
set mode $::env(XT_THROUGH)
if {$mode ne "pins" && $mode ne "all"} {
  error "crosstalk-through: XT_THROUGH must be pins or all, not $mode"
}

set names {}
set net_names {}
set kinds {}
foreach inst [$block getInsts] {
  if {![string match xt_split* [$inst getName]]} { continue }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    error "crosstalk-through: [$inst getName] has an open input or output"
  }
  set pin ""
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
    }
  }
  if {$mode eq "pins" && $pin eq ""} { continue }
  lappend names [$inst getName]
  lappend net_names [$output getName] [$input getName]
  if {$pin eq ""} {
    dict incr kinds repeater
  } else {
    regsub {\[.*$} $pin "" kind
    dict incr kinds $kind
  }
}
puts "crosstalk-through: [llength $names] repeaters taken out ($kinds)"
if {[llength $names] == 0} {
  error "crosstalk-through: no crosstalk repeater found"
}

remove_fillers
global_route -start_incremental
remove_buffers {*}$names
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} { incr left }
}
puts "crosstalk-through: $left of them left"

set routed 0
foreach name [lsort -unique $net_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "crosstalk-through: $routed nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -bridge_antennas

# The count as in tools/crosstalk.tcl: the layout tool's crosstalk aim with
# the plain factor on data and its fitted terms left out, and its repair's
# warning in a trial that is taken back.
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
set_signoff_parts -layout 0 -fitted_terms 0 -crosstalk_terms 1
puts "crosstalk-through: victim count begins"
begin_trial
repair_routed_timing -rounds 1 -skip_hold -skip_design -skip_antennas -setup_margin -100 \
  -extract_args [list -exact -pairs -ext_model_file $::env(XT_RC_RULES)]
end_trial -undo
puts "crosstalk-through: victim count ends"
