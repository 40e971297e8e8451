source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] core_area.tcl]

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [open $::env(REPORT_DIR)/place_summary.rpt w]

# TIMING

report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $::env(REPORT_DIR)/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(REPORT_DIR)/place_hold.rpt
foreach {check delay} {setup max hold min} {
  puts $summary [format "%s WNS %.3f ns, TNS %.2f ns" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}

# AREA

set block [ord::get_db_block]
set shape [outline]
set dbu [dict get $shape dbu]

set core_area [l_core_area $block]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    lappend boxes [$inst getBBox]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    lappend boxes [$inst getBBox]
  }
}
puts $summary [format "placed cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.1f%% of the L-shaped core (%.0f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# DENSITY BY REGION

# Cells and taps over the row area of each band of the SRAM column, of the
# corridor and of the south-east arm.
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < [dict get $shape notch_x] * $dbu} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set column_east [expr {$column_east / double($dbu)}]
set regions {}
set index 0
foreach span [bands] {
  lassign $span y0 y1
  lappend regions "band $index" [list [dict get $shape core_x0] $y0 $column_east $y1]
  incr index
}
lappend regions corridor [list $column_east [dict get $shape core_y0] [dict get $shape notch_x] [dict get $shape core_y1]]
lappend regions "south-east arm" [list [dict get $shape notch_x] [dict get $shape core_y0] [dict get $shape core_x1] [dict get $shape notch_y]]

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach box $boxes {
    set used [expr {$used + [overlap $box $x0 $y0 $x1 $y1]}]
  }
  puts $summary [format "density %-15s %5.1f%% of %.0f um2 of rows" $name \
    [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0.0}] [expr {$row_area / ($dbu * $dbu)}]]
}
close $summary
