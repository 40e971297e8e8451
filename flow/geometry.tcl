# Outline figures read back from the database, in microns: the die box, the
# inner corner of the notch and the core box.

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  set pairs {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend pairs [list [$point getX] [$point getY]]
  }
  return $pairs
}

proc outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]

  # The notch corner is the one vertex that lies inside the box.
  set notch_x $width
  set notch_y $height
  foreach point [polygon_points [$block getDieAreaPolygon]] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_x [expr {$x / double($dbu)}]
      set notch_y [expr {$y / double($dbu)}]
    }
  }

  dict create width $width height $height notch_x $notch_x notch_y $notch_y \
    core_x0 [expr {[$core xMin] / double($dbu)}] core_y0 [expr {[$core yMin] / double($dbu)}] \
    core_x1 [expr {[$core xMax] / double($dbu)}] core_y1 [expr {[$core yMax] / double($dbu)}] \
    dbu $dbu
}

# The south band holds the input commutator, the register block and their
# ports besides two lanes, and the north band only two lanes, so the rows
# stand this far above an even spacing: the south band is taller and the north
# band lower by as much.
proc south_band_extra {} { return 60.0 }

# The SRAM rows and the bands between them, bottom to top, as {y0 y1} pairs.
proc bands {{rows 4}} {
  set block [ord::get_db_block]
  set shape [outline]
  set dbu [dict get $shape dbu]
  set height 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      break
    }
  }
  set core_y0 [dict get $shape core_y0]
  set band [expr {([dict get $shape core_y1] - $core_y0 - $rows * $height) / ($rows + 1)}]
  set extra [south_band_extra]
  set result [list [list $core_y0 [expr {$core_y0 + $band + $extra}]]]
  for {set index 1} {$index <= $rows} {incr index} {
    set y0 [expr {$core_y0 + $extra + $index * ($band + $height)}]
    set y1 [expr {$index == $rows ? [dict get $shape core_y1] : $y0 + $band}]
    lappend result [list $y0 $y1]
  }
  return $result
}
