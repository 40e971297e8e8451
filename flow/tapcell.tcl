# TAPS

# Rows keep a 2 um gap to the SRAMs. Every row piece beside them is at least the
# 35 um channel, so each gets taps.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2

# ADDRESS DRIVERS

# Each SRAM address pin is driven by its own strong inverter, and the pin's
# slew limit holds only with the inverter beside the pin. The inverters, and
# the registers that feed them, are fixed on free sites next to their pins
# before global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.5 * $dbu)}]
set reach [expr {round(20.0 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

array set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}

proc free_site {x y width} {
  upvar occupied occupied rows rows reach reach
  set best {}
  set best_cost [expr {2 * $reach}]
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} { continue }
    set step [$site getWidth]
    set start [expr {$row_x0 + round(double($x - $row_x0) / $step) * $step}]
    for {set offset 0} {$offset <= $reach} {incr offset $step} {
      if {$offset + $dy >= $best_cost} { break }
      foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} { continue }
        set clear 1
        if {[info exists occupied($row_y)]} {
          foreach span $occupied($row_y) {
            lassign $span x0 x1
            if {$candidate < $x1 && $candidate + $width > $x0} { set clear 0; break }
          }
        }
        if {$clear} {
          set best [list $candidate $row_y $orient]
          set best_cost [expr {$offset + $dy}]
          break
        }
      }
    }
  }
  return $best
}

proc fix_at {inst x y} {
  upvar occupied occupied rows rows reach reach
  set width [[$inst getMaster] getWidth]
  set site [free_site $x $y $width]
  if {$site eq ""} {
    error "no free site within 20 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
  }
  lassign $site site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend occupied($site_y) [list $site_x [expr {$site_x + $width}]]
}

set placed 0
set farthest 0.0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  set macro [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getPlacementStatus] eq "FIRM"} { continue }
    if {![string match *inv* [[$driver getMaster] getName]]} { continue }

    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set distances [list \
      [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMax] - $pin_x}] \
      [expr {$pin_y - [$macro yMin]}] [expr {[$macro yMax] - $pin_y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
      0 { set x [expr {[$macro xMin] - $gap - $width}]; set y [expr {$pin_y - $height / 2}] }
      1 { set x [expr {[$macro xMax] + $gap}]; set y [expr {$pin_y - $height / 2}] }
      2 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro yMin] - $gap - $height}] }
      3 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro yMax] + $gap}] }
    }
    fix_at $driver $x $y

    set input [[$driver findITerm A] getNet]
    set register [driver_of $input]
    if {$register ne "NULL" && [[$register getMaster] findMTerm CLK] ne "NULL" && [$register getPlacementStatus] ne "FIRM"} {
      lassign [$driver getLocation] driver_x driver_y
      fix_at $register $driver_x $driver_y
    }

    set box [$driver getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x, ([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    incr placed
  }
}
puts [format "Address drivers: %d fixed with their registers beside their SRAM pins, farthest %.1f um from its pin" $placed $farthest]

# READ REGISTERS

# Each SRAM output may carry 27.6 fF, and its data arrives after the falling
# edge, so the register that reads it is fixed at the pin, on the edge that
# the pin faces.
set reach [expr {round(40.0 * $dbu)}]
set placed 0
set farthest 0.0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  set macro [$memory getBBox]
  set pins {}
  foreach iterm [$memory getITerms] {
    if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    set pin [$iterm getBBox]
    lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $iterm]
  }
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x pin_y iterm
    set readers {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { lappend readers $other }
    }
    if {[llength $readers] != 1 || [[[lindex $readers 0] getMTerm] getName] ne "D"} { continue }
    set register [[lindex $readers 0] getInst]
    if {[$register getPlacementStatus] eq "FIRM"} { continue }
    set height [[$register getMaster] getHeight]
    set width [[$register getMaster] getWidth]
    if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
      set y [expr {[$macro yMin] - $gap - $height}]
    } else {
      set y [expr {[$macro yMax] + $gap}]
    }
    fix_at $register [expr {$pin_x - $width / 2}] $y
    set box [$register getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x, ([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    incr placed
  }
}
puts [format "Read registers: %d fixed at their SRAM pins, farthest %.1f um from its pin" $placed $farthest]
