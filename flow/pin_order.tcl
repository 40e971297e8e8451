source [file join [file dirname [info script]] geometry.tcl]

read_db $::env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set shape [outline]
set dbu [dict get $shape dbu]
set tolerance 2.0

# EDGES

# A pin belongs to the edge that it lies on, within 2 um. Pins are counted
# along an edge from its end at the die's origin or at the notch's inner
# corner: the west edge and the notch's west-facing edge from south to north,
# the south edge and the notch's south-facing edge from west to east.
proc edge_of {x y} {
  upvar shape shape tolerance tolerance
  if {abs($x) <= $tolerance} { return west }
  if {abs($y) <= $tolerance} { return south }
  if {abs($y - [dict get $shape notch_y]) <= $tolerance && $x >= [dict get $shape notch_x] - $tolerance} {
    return notch_south_facing
  }
  if {abs($x - [dict get $shape notch_x]) <= $tolerance && $y >= [dict get $shape notch_y] - $tolerance} {
    return notch_west_facing
  }
  if {abs($x - [dict get $shape width]) <= $tolerance} { return east }
  if {abs($y - [dict get $shape height]) <= $tolerance} { return north }
  return none
}

array set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $x $y]
  set along [expr {$edge in {west notch_west_facing east} ? $y : $x}]
  lappend pins($edge) [list $along [$bterm getName] $layer $x $y [string tolower [$bterm getIoType]]]
}

# FILES

proc write_order {file edges} {
  upvar pins pins
  set channel [open $file w]
  puts $channel [format "%-20s %5s  %-16s %-5s %10s %10s  %s" edge order pin layer x_um y_um direction]
  set count 0
  foreach edge $edges {
    if {![info exists pins($edge)]} { continue }
    set order 0
    foreach entry [lsort -real -index 0 $pins($edge)] {
      lassign $entry along name layer x y direction
      puts $channel [format "%-20s %5d  %-16s %-5s %10.3f %10.3f  %s" $edge [incr order] $name $layer $x $y $direction]
      incr count
    }
  }
  close $channel
  return $count
}

set fft [write_order $::env(PIN_ORDER_DIR)/impatiens_pfb_pins_fft.txt {notch_south_facing notch_west_facing}]
set top [write_order $::env(PIN_ORDER_DIR)/impatiens_pfb_pins_top.txt {west south}]
puts "Pin order: $fft pins on the notch's edges for the FFT, $top on the west and south edges for the top"
foreach edge [lsort [array names pins]] {
  puts "Pin order: [llength $pins($edge)] pins on the $edge edge"
}
foreach edge {east north none} {
  if {[info exists pins($edge)]} {
    error "Pin order: [llength $pins($edge)] pins lie on no edge that the plan gives them ([lindex $pins($edge) 0 1])"
  }
}
