source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set shape [outline]
set dbu [dict get $shape dbu]

# SRAMS BY ROLE

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

proc find_memory {memories pattern} {
  foreach inst $memories {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM matches $pattern"
}

proc bank_pattern {kind index} {
  return "^${kind}\\\\?\\\[${index}\\\\?\\\]\\..*u_macro\$"
}

set reorder {}
foreach inst $memories {
  if {[regexp {^u_reverse\..*u_macro$} [$inst getName]]} {
    lappend reorder $inst
  }
}
set reorder [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reorder]
if {[llength $memories] != 14 || [llength $reorder] != 2} {
  error "expected 14 SRAMs with 2 reorder banks, found [llength $memories] and [llength $reorder]"
}

set master [[lindex $memories 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# GRID

set channel 120.0 ;# um between macros, for the side pins and the wires that cross the rows
set rows 4
set band [expr {([dict get $shape core_y1] - [dict get $shape core_y0] - $rows * $macro_height) / ($rows + 1)}]
puts [format "Macros: bands of %.1f um between %d rows" $band $rows]

# An edge that lies 0.8 um inside a global-routing cell of 6.9 um leaves that
# cell almost free, and the router clean access to the pins along it. The
# macro height is no multiple of the cell, so only one edge can sit so, and it
# is the edge of port 0, which carries din0 and dout0: the bottom edge in rows
# of R0 and MY, the top edge in rows of MX and R180.
proc row_bottom {nominal height port0_at_top} {
  if {$port0_at_top} {
    set top [expr {round(($nominal + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {$top - $height}]
  }
  return [expr {round(($nominal + 0.8) / 6.9) * 6.9 - 0.8}]
}

proc snap_site {x} { expr {round($x / 0.46) * 0.46} }

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# WEST COLUMN

# Quad c in row c from the south: delay banks 7-2c and 6-2c with coefficient
# bank c between them. Rows alternate R0/MY and MX/R180, so that port 0 faces the
# band of lanes 2c and 2c+1 and facing side pins share a channel.
set row_bottoms {}
for {set row 0} {$row < $rows} {incr row} {
  set nominal [expr {[dict get $shape core_y0] + [south_band_extra] + $band * ($row + 1) + $macro_height * $row}]
  set y [row_bottom $nominal $macro_height [expr {$row % 2}]]
  lappend row_bottoms $y
  set members [list \
    [find_memory $memories [bank_pattern g_delay [expr {7 - 2 * $row}]]] \
    [find_memory $memories [bank_pattern g_coef $row]] \
    [find_memory $memories [bank_pattern g_delay [expr {6 - 2 * $row}]]]]
  set orientations [expr {$row % 2 == 0 ? {R0 MY R0} : {MX R180 MX}}]
  for {set column 0} {$column < 3} {incr column} {
    set x [snap_site [expr {[dict get $shape core_x0] + $channel + $column * ($macro_width + $channel)}]]
    place_memory [lindex $members $column] $x $y [lindex $orientations $column]
  }
}
set column_east [expr {$x + $macro_width}]

# SOUTH-EAST ARM

# The reorder banks stand in the arm at the height of the first row, port 0 up
# toward the FFT return and the permutation buffer, port 1 down toward the
# channel output pins.
set arm_middle [expr {([dict get $shape notch_x] + [dict get $shape core_x1]) / 2.0}]
set x [snap_site [expr {$arm_middle - $macro_width - $channel / 2.0}]]
set y [lindex $row_bottoms 0]
place_memory [lindex $reorder 0] $x $y MX
place_memory [lindex $reorder 1] [snap_site [expr {$x + $macro_width + $channel}]] $y R180

# CHANNEL BLOCKAGES

# Soft blockages keep spread logic out of the channels beside the SRAMs, whose
# mouths would otherwise overflow in global routing. The pin drivers placed
# there later are fixed and unaffected.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

foreach inst $memories {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  soft_blockage [expr {$x0 - $channel}] $y0 $x0 $y1
}
foreach inst [lrange $reorder 1 1] {
  set box [$inst getBBox]
  soft_blockage [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu) + $channel}] [expr {[$box yMax] / double($dbu)}]
}

# UNITS BY REGION

# Each band holds the lanes whose SRAM ports face it: lanes 2c and 2c+1 on the
# port 0 side of row c, lanes 2c+8 and 2c+9 on its port 1 side. The input
# commutator and the register block join lanes 0 and 1 in the south band,
# where the sample and register pins enter.
proc lane_band {lane} {
  if {$lane < 8} {
    set quad [expr {$lane >> 1}]
    return [expr {$quad + $quad % 2}]
  }
  set quad [expr {($lane - 8) >> 1}]
  return [expr {$quad + 1 - $quad % 2}]
}

set regions {}
for {set index 0} {$index <= $rows} {incr index} {
  set y0 [expr {$index == 0 ? [dict get $shape core_y0] : [lindex $row_bottoms [expr {$index - 1}]] + $macro_height}]
  set y1 [expr {$index == $rows ? [dict get $shape core_y1] : [lindex $row_bottoms $index]}]
  set region [odb::dbRegion_create $block band_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round([dict get $shape core_x0] * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($column_east + $channel) * $dbu)}] [expr {round($y1 * $dbu)}]
  lappend regions $region
}

# The permutation buffer takes a strip of the arm under the notch's
# south-facing edge, where the FFT send pins are. The placer keeps other cells
# out of a region, so the strip stops 20 um short of the edge to leave room for
# the port buffers.
set margin_y [dict get $shape core_y0]
set margin_x [dict get $shape core_x0]
set strip 300.0
set region [odb::dbRegion_create $block permutation]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round(([dict get $shape notch_x] - $margin_x) * $dbu)}] \
  [expr {round(([dict get $shape notch_y] - $margin_y - $strip) * $dbu)}] \
  [expr {round([dict get $shape core_x1] * $dbu)}] \
  [expr {round(([dict get $shape notch_y] - $margin_y - 20.0) * $dbu)}]
lappend regions $region

array set region_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    set index [lane_band $lane]
  } elseif {[regexp {^(u_input|u_registers)\.} $name]} {
    set index 0
  } elseif {[regexp {^u_permutation\.} $name]} {
    set index [expr {[llength $regions] - 1}]
  } else {
    continue
  }
  [lindex $regions $index] addInst $inst
  incr region_cells($index)
}
foreach index [lsort -integer [array names region_cells]] {
  puts "Macros: region [[lindex $regions $index] getName] holds $region_cells($index) cells"
}
