# The database keeps the core as its bounding box, so the L-shaped core is
# measured as the envelope of the rows at each height, in um2.
proc l_core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  array set envelope {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_height [$box dy]
    if {[info exists envelope($y)]} {
      lassign $envelope($y) x0 x1
      set envelope($y) [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
      set envelope($y) [list [$box xMin] [$box xMax]]
    }
  }
  set area 0.0
  foreach y [array names envelope] {
    lassign $envelope($y) x0 x1
    set area [expr {$area + double($x1 - $x0) * $row_height / ($dbu * $dbu)}]
  }
  return $area
}
