# SPLIT COUPLED RUNS INTO THE SRAMS

# A net into an SRAM input pin that runs far from its driver couples along
# its run beside the bus wires of the same slot, in the bands and in the
# channels between the macros, and its far end is held only through the
# whole wire. A repeater beside the pin alone would leave that run and its
# driver as they are. Here each run that reaches more than a quarter of the
# span from its driver is cut into pieces of at most the span along the way
# that the router takes (xt_way): off the macro's edge at the pin, along the
# band to the nearest channel and through it where the straight way would
# cross a macro, then along the driver's band. One repeater stands just off
# the macro's edge at the pin, so that the run along the edge beside the
# other data bits ends in a repeater and not in the SRAM pin; one at each
# corner of the way, where the run enters and leaves a channel; the others
# at even steps along each leg, so that every piece is driven from its own
# near end. Address pins are driven from the registers placed at the pins,
# and wmask is tied, so their nets are short and stay as they are; clock
# pins are left to the clock tree.
#
# The bands between the SRAM rows are placement regions of the lanes, and
# the legalizer keeps every cell outside a region's group out of it, so each
# repeater joins the region that holds its point (xt_join_region), as the
# clock tree's cells do. A point that falls on a macro or in the notch is
# moved to the nearest free edge. Without both, the legalizer carried
# repeaters up to 435 um, and 754 of 1,723 pieces ended over 400 um (release
# 1.2's first cut, runs/crosstalk-2.rst). After legalization, every piece
# whose ends still lie more than the span apart gets one more repeater at
# its middle, for a few rounds (xt_mend_pieces).
#
# split_sram_inputs returns the new repeaters. The caller legalizes them and
# then calls xt_mend_pieces.

source [file join [file dirname [info script]] geometry.tcl]

# The share of the span that the pieces along the macro's edge at the pin
# may reach.
set ::xt_edge_share 0.4

# Boxes in database units that no repeater may stand on: every macro grown
# by a margin, and the notch.
proc xt_keepouts {margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin [expr {round($margin_um * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  # The notch: the corner of the die box that the outline leaves out.
  set die [$block getDieArea]
  set corners {}
  foreach point [polygon_points [$block getDieAreaPolygon]] { lappend corners $point }
  set inner ""
  foreach point $corners {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set inner $point }
  }
  if {$inner ne ""} {
    lassign $inner nx ny
    foreach cx [list [$die xMin] [$die xMax]] {
      foreach cy [list [$die yMin] [$die yMax]] {
        if {[lsearch -exact $corners [list $cx $cy]] < 0} {
          lappend boxes [list [expr {min($nx, $cx) - $margin}] [expr {min($ny, $cy) - $margin}] \
            [expr {max($nx, $cx) + $margin}] [expr {max($ny, $cy) + $margin}]]
        }
      }
    }
  }
  return $boxes
}

# Adds the instance to the placement region whose box holds the point.
proc xt_join_region {inst x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $region addInst $inst
        return
      }
    }
  }
}

# The point moved off every keep-out box, each time to the box's nearest edge.
proc xt_free_point {x y boxes} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set best [expr {$x - $x0}]; set nx $x0; set ny $y
        if {$x1 - $x < $best} { set best [expr {$x1 - $x}]; set nx $x1; set ny $y }
        if {$y - $y0 < $best} { set best [expr {$y - $y0}]; set nx $x; set ny $y0 }
        if {$y1 - $y < $best} { set best [expr {$y1 - $y}]; set nx $x; set ny $y1 }
        set x $nx; set y $ny; set moved 1
      }
    }
    if {!$moved} { break }
  }
  return [list $x $y]
}

# Repeater points along one leg, from `from` toward `to` on the coordinate
# that changes, with `at` the fixed one: a point at most every `span`, none
# on a keep-out box. A box across the leg gets a point at each of its edges,
# so that the piece over it is as short as the box allows. `vertical` says
# whether the leg runs along y. Neither end is included.
proc xt_walk {from to at vertical span boxes} {
  set dir [expr {$to >= $from ? 1 : -1}]
  # Blocked intervals on the leg, as {entry exit} in the leg's direction.
  set blocked {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$vertical} { lassign [list $x0 $x1 $y0 $y1] c0 c1 l0 l1 } else { lassign [list $y0 $y1 $x0 $x1] c0 c1 l0 l1 }
    if {$at <= $c0 || $at >= $c1} { continue }
    if {$dir > 0} { lappend blocked [list $l0 $l1] } else { lappend blocked [list $l1 $l0] }
  }
  set points {}
  set pos $from
  for {set guard 0} {$guard < 100} {incr guard} {
    if {abs($to - $pos) <= $span} { break }
    set next [expr {$pos + $dir * $span}]
    set moved 0
    foreach interval $blocked {
      lassign $interval entry exit
      # The interval that holds the next point, or that the position is in.
      if {($next - $entry) * $dir > 0 && ($exit - $next) * $dir > 0
          || ($pos - $entry) * $dir >= 0 && ($exit - $pos) * $dir > 0} {
        if {($entry - $pos) * $dir > 0.25 * $span} { lappend points $entry }
        if {($to - $exit) * $dir > 0} { lappend points $exit; set pos $exit } else { set pos $to }
        set moved 1
        break
      }
    }
    if {!$moved} {
      # Even steps over what is left up to the next box or the end.
      set stop $to
      foreach interval $blocked {
        set entry [lindex $interval 0]
        if {($entry - $pos) * $dir > 0 && ($stop - $entry) * $dir > 0} { set stop $entry }
      }
      set pieces [expr {int(ceil(abs($stop - $pos) / double($span)))}]
      set step [expr {($stop - $pos) / double(max($pieces, 1))}]
      set next [expr {$pos + $step}]
      if {abs($to - $next) < 1} { break }
      lappend points $next
      set pos $next
    }
  }
  set result {}
  foreach point $points {
    if {$vertical} { lappend result [list $at $point] } else { lappend result [list $point $at] }
  }
  return $result
}

# The grown boxes that a vertical line at x crosses between ya and yb.
proc xt_vertical_hits {x ya yb boxes} {
  set hits {}
  set lo [expr {min($ya, $yb)}]; set hi [expr {max($ya, $yb)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $hi > $y0 && $lo < $y1} { lappend hits $box }
  }
  return $hits
}

proc xt_horizontal_hits {y xa xb boxes} {
  set hits {}
  set lo [expr {min($xa, $xb)}]; set hi [expr {max($xa, $xb)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 && $y < $y1 && $hi > $x0 && $lo < $x1} { lappend hits $box }
  }
  return $hits
}

# Waypoints of the way that the router takes from an SRAM pin to its driver,
# in database units: off the macro's edge on the pin's side, then, where the
# straight way would cross a macro, along the band to the nearest channel and
# through it, then along the driver's band. The pin and the driver are not
# included. `channel` is half a channel's width.
proc xt_way {macro px py dx dy boxes channel clearance} {
  set box [$macro getBBox]
  set sides [list \
    [expr {[$box yMax] - $py}] top [expr {$py - [$box yMin]}] bottom \
    [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right]
  set best_side top; set best_gap ""
  foreach {gap side} $sides {
    if {$best_gap eq "" || $gap < $best_gap} { set best_gap $gap; set best_side $side }
  }
  switch $best_side {
    top    { set ex $px; set ey [expr {[$box yMax] + $clearance}] }
    bottom { set ex $px; set ey [expr {[$box yMin] - $clearance}] }
    left   { set ex [expr {[$box xMin] - $clearance}]; set ey $py }
    right  { set ex [expr {[$box xMax] + $clearance}]; set ey $py }
  }
  set hits [xt_vertical_hits $ex $ey $dy $boxes]
  if {$hits eq {}} {
    return [list [list $ex $ey] [list $ex $dy]]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set best ""; set best_length ""
  foreach hit $hits {
    lassign $hit x0 y0 x1 y1
    foreach xc [list [expr {$x0 - $channel}] [expr {$x1 + $channel}]] {
      if {$xc < [$core xMin] || $xc > [$core xMax]} { continue }
      if {[xt_vertical_hits $xc $ey $dy $boxes] ne {}} { continue }
      if {[xt_horizontal_hits $ey $ex $xc $boxes] ne {}} { continue }
      set length [expr {abs($ex - $xc) + abs($xc - $dx)}]
      if {$best_length eq "" || $length < $best_length} { set best $xc; set best_length $length }
    }
  }
  if {$best eq ""} {
    return [list [list $ex $ey] [list $ex $dy]]
  }
  return [list [list $ex $ey] [list $best $ey] [list $best $dy]]
}

# Repeater points along the way from the pin (px py) through the waypoints to
# the driver (dx dy): the first waypoint, off the macro's edge at the pin,
# then each leg in even steps of at most `span`, the corners included, none
# within a quarter span of the last point kept, and none right beside the
# driver.
proc xt_way_points {px py way dx dy span} {
  set corners [concat $way [list [list $dx $dy]]]
  set points {}
  lassign [lindex $corners 0] x0 y0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    # The first leg runs along the macro's edge beside the other data bits
    # of the bus, so its pieces are shorter.
    set leg_span [expr {$i == 1 ? $::xt_edge_share * $span : $span}]
    set pieces [expr {max(1, int(ceil($length / double($leg_span))))}]
    for {set k 1} {$k <= $pieces} {incr k} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * double($k) / $pieces}] \
        [expr {$y0 + ($y1 - $y0) * double($k) / $pieces}]]
    }
    lassign [list $x1 $y1] x0 y0
  }
  # The last point is the driver itself.
  set points [lrange $points 0 end-1]
  # The first repeater stands just off the macro's edge at the pin, so that
  # the piece into the pin is short and the run along the macro's edge is
  # driven and received by repeaters.
  set kept [list [lindex $way 0]]
  lassign [lindex $way 0] last_x last_y
  foreach point $points {
    lassign $point x y
    if {abs($x - $last_x) + abs($y - $last_y) < 0.25 * $span} { continue }
    if {abs($x - $dx) + abs($y - $dy) < 0.1 * $span} { continue }
    lappend kept $point
    lassign [list $x $y] last_x last_y
  }
  return $kept
}

proc split_sram_inputs {span_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set span [expr {$span_um * $dbu}]
  set added {}
  set split_pins 0
  set boxes [xt_keepouts 4]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(din|csb|web)[01]} $pin_name]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} { continue }
      if {[string match *conb* [[[$driver getInst] getMaster] getName]]} { continue }
      lassign [$driver getAvgXY] ok dx dy
      lassign [$iterm getAvgXY] ok px py
      set x_leg [expr {abs($px - $dx)}]
      set y_leg [expr {abs($py - $dy)}]
      if {$x_leg + $y_leg <= 0.25 * $span} { continue }
      # Points from the pin back to the driver along the router's way.
      set way [xt_way $inst $px $py $dx $dy $boxes [expr {60 * $dbu}] [expr {15 * $dbu}]]
      set points [xt_way_points $px $py $way $dx $dy $span]
      if {$points eq {}} { continue }
      set load_name "[$inst getName]/$pin_name"
      incr split_pins
      set step 0
      foreach point $points {
        lassign [xt_free_point {*}$point $boxes] x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $load_name] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name xt_split -net_name xt_split_net]
        if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
        xt_join_region [[ord::get_db_block] findInst $buffer_name] $x $y
        lappend added $buffer_name
        set load_name "$buffer_name/A"
        incr step
      }
    }
  }
  puts [format "Crosstalk split: %d SRAM input pins, %d repeaters of %s, pieces of at most %.0f um" \
    $split_pins [llength $added] $buffer_cell $span_um]
  return $added
}

# Gives every piece whose ends, once legalized, lie more than the span apart
# one more repeater at its middle, and legalizes again, for at most `rounds`
# rounds. A piece is the net from a driver to one repeater of a cut run, or
# from the last repeater to the SRAM pin.
proc xt_mend_pieces {span_um buffer_cell rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set span [expr {$span_um * $dbu}]
  set boxes [xt_keepouts 4]
  set added {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set long {}
    foreach inst [$block getInsts] {
      if {![string match xt_split* [$inst getName]]} { continue }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          # The last piece: this repeater to the SRAM pins that it drives.
          set net [$iterm getNet]
          if {$net eq "NULL"} { continue }
          lassign [$iterm getAvgXY] ok dx dy
          foreach load [$net getITerms] {
            if {![[[$load getInst] getMaster] isBlock]} { continue }
            lassign [$load getAvgXY] ok lx ly
            if {abs($lx - $dx) + abs($ly - $dy) > $span} {
              lappend long [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $dx $dy $lx $ly]
            }
          }
        } elseif {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL"} { continue }
          set driver ""
          foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
          if {$driver eq ""} { continue }
          lassign [$driver getAvgXY] ok dx dy
          lassign [$iterm getAvgXY] ok lx ly
          if {abs($lx - $dx) + abs($ly - $dy) > $span} {
            lappend long [list "[$inst getName]/A" $dx $dy $lx $ly]
          }
        }
      }
    }
    puts -nonewline [format "Crosstalk split, mending round %d: %d pieces over %.0f um" $round [llength $long] $span_um]
    if {$long eq {}} { puts ""; break }
    set cut 0
    foreach piece $long {
      lassign $piece load_name dx dy lx ly
      lassign [xt_free_point [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}] $boxes] x y
      # A piece that crosses a macro keeps its length: the middle moves to
      # the macro's edge and would cut nothing off.
      set whole [expr {abs($lx - $dx) + abs($ly - $dy)}]
      set longer [expr {max(abs($x - $dx) + abs($y - $dy), abs($lx - $x) + abs($ly - $y))}]
      if {$longer > 0.85 * $whole} { continue }
      incr cut
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $load_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name xt_split -net_name xt_split_net]
      if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
      xt_join_region [$block findInst $buffer_name] $x $y
      lappend added $buffer_name
    }
    puts [format ", %d cut at their middle" $cut]
    if {$cut == 0} { break }
    detailed_placement
  }
  puts [format "Crosstalk split: %d repeaters added by mending" [llength $added]]
  return $added
}
