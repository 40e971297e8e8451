# OUTLINE

# The die is an L: a box of aspect 1.3 (W:H) without its north-east corner from
# 0.6 W and 0.55 H, where the SoC places the FFT engine. Its size follows from
# 55% utilization of the L-shaped core by cells, taps and macros. Until RTL
# freeze the cell area is the netlist's times FLOORPLAN_CELL_GROWTH; at freeze
# the measured figure goes into FLOORPLAN_CELL_AREA and the outline stays put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set netlist_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}

if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
} else {
  set cell_area [expr {$netlist_cell_area * $::env(FLOORPLAN_CELL_GROWTH)}]
}

set aspect 1.3
set notch_width_share 0.4
set notch_height_share 0.45
set utilization $::env(FLOORPLAN_UTILIZATION)

# The core is inset from the die by whole sites and rows on every edge, the
# notch edges too.
set site_width 0.46
set row_height 2.72
set margin_x [expr {30 * $site_width}]
set margin_y [expr {5 * $row_height}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc core_area_of {height aspect notch_width_share notch_height_share margin_x margin_y} {
  set width [expr {$aspect * $height}]
  set notch_x [expr {(1.0 - $notch_width_share) * $width}]
  set notch_y [expr {(1.0 - $notch_height_share) * $height}]
  expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y) \
    + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / ((1.0 - $notch_width_share * $notch_height_share) * $aspect))}]
for {set step 0} {$step < 8} {incr step} {
  set height [expr {$height * sqrt($core_area / \
    [core_area_of $height $aspect $notch_width_share $notch_height_share $margin_x $margin_y])}]
}

set die_height [snap_up $height $row_height]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
set notch_x [snap_up [expr {(1.0 - $notch_width_share) * $die_width}] $site_width]
set notch_y [snap_up [expr {(1.0 - $notch_height_share) * $die_height}] $row_height]

set ::env(DIE_AREA) [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr {$die_width - $margin_x}] $margin_y \
  [expr {$die_width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] \
  $margin_x [expr {$die_height - $margin_y}]]

puts [format "Outline: netlist cells %.0f um2, expected placed cells %.0f um2, macros %.0f um2" \
  $netlist_cell_area $cell_area $macro_area]
puts [format "Outline: die %.2f x %.2f um, notch from x %.2f and y %.2f, L-shaped core %.0f um2 for %.0f%% utilization" \
  $die_width $die_height $notch_x $notch_y $core_area [expr {100 * $utilization}]]
