source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] core_area.tcl]

# One corner a session, as sign-off times them. Parasitics are estimated on
# placement up to the clock tree, on the global routes after global routing,
# and extracted once the design is routed in detail.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set prefix $::env(REPORT_DIR)/${stage}_$corner
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    extract_parasitics -ext_model_file $::env(REPORT_RC_RULES)
    set spef [file join [file dirname $prefix] ${stage}_$corner.spef]
    write_spef $spef
    read_spef $spef
  }
}

set summary [open $prefix.rpt w]
puts $summary "stage $stage, corner $corner, parasitics $::env(REPORT_PARASITICS)"

# TIMING

foreach {check delay} {setup max hold min} {
  puts $summary [format "%s WNS %.3f ns, TNS %.2f ns, failing endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] \
    [sta::endpoint_violation_count $delay]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_limits.rpt

# CLOCKS

# Latency of every register clock pin, the spread of each clock, and how far
# the registers on port paths lie from their clock's mean.
set means {}
foreach clock {clk_core clk_reg} {
  set arrivals {}
  set slowest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { continue }
    lappend arrivals $arrival
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  dict set means $clock $mean
  puts $summary [format "clock %s: %d register clock pins, latency %.3f to %.3f ns, mean %.3f ns, largest clock pin slew %.3f ns" \
    $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $slowest]
}

set port_registers {}
foreach cell [concat [get_fanout -from [get_ports {smp_* fft_* chn_* reg_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {smp_* fft_* chn_* reg_*}] -startpoints_only -only_cells]] {
  if {[get_property $cell is_sequential] ne "1" || [string match *dlclkp* [get_property $cell ref_name]]} { continue }
  lappend port_registers $cell
}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [lsort -unique $port_registers] -filter "is_clock"] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} { continue }
  set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means [get_full_name [lindex $clocks 0]]]}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin [get_full_name $pin]
  }
}
puts $summary [format "port registers: %d, farthest from its clock's mean by %.3f ns (%s)" \
  [llength [lsort -unique $port_registers]] $worst $worst_pin]

# CLOCK TREE

# The clk_core tree is walked from its port. A cell with an input on a tree
# net and an X, Y or GCLK output that drives a net is part of the tree, and
# every other load is a sink. Only those outputs are followed, so the walk
# stops at the registers. A gate copy has "_copy_" in its name.
set block [ord::get_db_block]
set queue [list [list [[$block findBTerm clk_core] getNet] 0]]
set tree_cells {}
set buffers {}
set others {}
set inverters 0
set originals 0
set copies 0
set fewest_stages ""
set most_stages ""
set worst_slew 0.0
set worst_net ""
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] net level
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set pin [sta::db_to_sta_pin $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_net [$net getName]
    }
    set inst [$iterm getInst]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate getIoType] eq "OUTPUT" && [[$candidate getMTerm] getName] in {X Y GCLK}
          && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output eq ""} {
      if {$fewest_stages eq "" || $level < $fewest_stages} { set fewest_stages $level }
      if {$most_stages eq "" || $level > $most_stages} { set most_stages $level }
      continue
    }
    if {[dict exists $tree_cells $inst]} { continue }
    dict set tree_cells $inst 1
    set master [[$inst getMaster] getName]
    if {[[$output getMTerm] getName] eq "GCLK"} {
      if {[string match *_copy_* [$inst getName]]} { incr copies } else { incr originals }
    } elseif {[regexp {__(clk)?inv_} $master]} {
      incr inverters
    } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal)} $master]} {
      dict incr buffers $master
    } else {
      dict incr others $master
    }
    lappend queue [list [$output getNet] [expr {$level + 1}]]
  }
}

proc count_list {counts} {
  set entries {}
  dict for {master count} $counts {
    lappend entries "$master $count"
  }
  return [join $entries ", "]
}
puts $summary [format "clock tree clk_core: %d cells, %d buffers (%s), %d inverters, %d clock gates (%d originals, %d copies), %d others (%s), stages %s to %s" \
  [dict size $tree_cells] [::tcl::mathop::+ 0 {*}[dict values $buffers]] [count_list $buffers] $inverters \
  [expr {$originals + $copies}] $originals $copies [::tcl::mathop::+ 0 {*}[dict values $others]] [count_list $others] \
  $fewest_stages $most_stages]
puts $summary [format "clock tree clk_core nets: %d nets, worst slew %.3f ns at %s" [llength $queue] $worst_slew $worst_net]

# SRAM ADDRESS PINS

# Slew as the timer converts it to the SRAM view's 10% to 90% thresholds.
set slews {}
foreach pin [get_pins -hierarchical *u_macro/addr*] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 0} {
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 0.04} { incr over }
}
puts $summary [format "SRAM address pins: %d driven, slew %.4f to %.4f ns, %d over 0.04 ns, worst at %s" \
  [llength $slews] [lindex $slews 0 0] [lindex $slews end 0] $over [lindex $slews end 1]]
set pins [open ${prefix}_sram_pins.rpt w]
foreach entry [lsort -real -decreasing -index 0 $slews] {
  puts $pins [format "%.4f %s" {*}$entry]
}
close $pins

# AREA

set dbu [$block getDbUnitsPerMicron]
set core_area [l_core_area $block]
set cells 0
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $summary [format "cells %d, cell area %.0f um2, taps %.0f um2, fill %.0f um2, macros %.0f um2" \
  $cells $cell_area $tap_area $fill_area $macro_area]
puts $summary [format "utilization %.1f%% of the L-shaped core (%.0f um2), cells, taps and macros" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
close $summary
