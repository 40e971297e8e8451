# TAPS

# Rows keep a 2 um gap to the SRAMs. Every row piece beside them is at least the
# 35 um channel, so each gets taps.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2

# ADDRESS DRIVERS

# Each SRAM address pin is driven by a chain of three inverters, and the
# pin's slew limit holds only with the last one beside the pin and the one
# before it right next to that. The chains and their registers are fixed on
# free sites before global placement: every pin's last inverter first, nearest
# its pin, then the stages behind it in turn, each nearest the cell it feeds.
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

# A cell may keep some free sites on each side, so that its neighbourhood
# keeps room for the wires into it.
proc fix_at {inst x y {padding 0}} {
  upvar occupied occupied rows rows reach reach
  set width [expr {[[$inst getMaster] getWidth] + 2 * $padding}]
  set site [free_site [expr {$x - $padding}] $y $width]
  if {$site eq ""} {
    error "no free site within [expr {$reach / 1000.0}] um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
  }
  lassign $site site_x site_y orient
  $inst setOrient $orient
  $inst setLocation [expr {$site_x + $padding}] $site_y
  $inst setPlacementStatus FIRM
  lappend occupied($site_y) [list $site_x [expr {$site_x + $width}]]
}

# Cells are aimed at by their lower left corner, so the one that a cell
# feeds is aimed at with its own centre over the other's.
proc beside {inst feeds} {
  set box [$feeds getBBox]
  list [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] [$box yMin]
}

set chains {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  set macro [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set cells {}
    set inst [driver_of $net]
    while {$inst ne "NULL" && [string match *inv* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend cells $inst
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    if {[llength $cells] == 0} { continue }
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
      lappend cells $inst
    }
    lappend chains [list $iterm $macro $cells]
  }
}

# The last inverter stands on the macro's side of the pin, next to its edge.
foreach chain $chains {
  lassign $chain iterm macro cells
  set driver [lindex $cells 0]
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
}

# The stages behind it and the register may stand a little further off.
set reach [expr {round(40.0 * $dbu)}]
for {set stage 1} {$stage < 4} {incr stage} {
  foreach chain $chains {
    set cells [lindex $chain 2]
    if {$stage >= [llength $cells]} { continue }
    set inst [lindex $cells $stage]
    fix_at $inst {*}[beside $inst [lindex $cells [expr {$stage - 1}]]]
  }
}

set farthest 0.0
foreach chain $chains {
  lassign $chain iterm macro cells
  set pin [$iterm getBBox]
  set box [[lindex $cells 0] getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0, \
    ([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Address drivers: %d chains fixed with their registers beside their SRAM pins, last inverter at most %.1f um from its pin" \
  [llength $chains] $farthest]

# SRAM TIE CELLS

# A tied SRAM pin has its own tie cell, fixed beside the pin.
set reach [expr {round(20.0 * $dbu)}]
set placed 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  set macro [$memory getBBox]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
    set tie [driver_of $net]
    if {$tie eq "NULL" || ![string match *__conb_* [[$tie getMaster] getName]] || [$tie getPlacementStatus] eq "FIRM"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$tie getMaster] getWidth]
    set height [[$tie getMaster] getHeight]
    set distances [list \
      [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMax] - $pin_x}] \
      [expr {$pin_y - [$macro yMin]}] [expr {[$macro yMax] - $pin_y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$macro xMin] - $gap - $width}]; set y [expr {$pin_y - $height / 2}] }
      1 { set x [expr {[$macro xMax] + $gap}]; set y [expr {$pin_y - $height / 2}] }
      2 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro yMin] - $gap - $height}] }
      3 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro yMax] + $gap}] }
    }
    # A site is kept free on each side, for the n-well rule (npc.2) that a
    # tie cell can break beside some cells.
    fix_at $tie $x $y [expr {round(0.46 * $dbu)}]
    incr placed
  }
}
puts "SRAM tie cells: $placed fixed beside their pins"

# PORT REGISTERS

# A register that takes an input port, or drives an output port, with no
# logic between is fixed next to the port's pin, so that the port's budget is
# spent on the wire outside the block. The pins lie close together, so each
# register keeps a little room on both sides for the wiring into it. Clocks,
# resets and the test ports are left to placement.
set reach [expr {round(60.0 * $dbu)}]
set padding [expr {round(2.3 * $dbu)}]  ;# five sites on each side
set core [$block getCoreArea]
set placed 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { continue }
    if {([$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D") \
        || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1 || [[lindex $registers 0] getPlacementStatus] eq "FIRM"} { continue }
  set register [lindex $registers 0]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$register getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$register getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  fix_at $register $x $y $padding
  set box [$register getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0, \
    ([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
puts [format "Port registers: %d fixed next to their pins, farthest %.1f um from its pin" $placed $farthest]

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
