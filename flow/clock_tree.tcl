source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this inside a procedure, and the procedures below share
# these names.
global block db shape dbu buffer gate_master middle_master obstructions arm_macro_top occupied row_list \
  region_boxes tree_cells tree_nets rows west_east hub_x hub_y leaf_load leaf_span tap_buffers

# CLOCK PLAN

# clk_core enters on the west edge in the middle band and is carried along
# that band to a hub in the middle of the corridor, which lies about as far
# from the west column's corners as from the far end of the south-east arm.
# From the hub, one branch buffer for each direction feeds a chain of the same
# number of buffers for each tap, running up or down the corridor and then
# along a band, or out into the arm. Below a tap a register sits behind an
# upper buffer, then either its clock gate or a small buffer and a middle
# buffer, then a leaf buffer. The small buffer makes up for the gate's longer
# delay, so gated and free registers and the SRAM clock pins come out alike.

set block [ord::get_db_block]
set db [ord::get_db]
set shape [outline]
set dbu [dict get $shape dbu]
set buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
# A clock gate is slower than a buffer, so each middle buffer gets a small
# buffer of its own ahead of it, and gated and free registers come out alike.
set middle_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]

set stage_length 800.0  ;# um of trunk wire between buffers, at most
set tap_load 800        ;# registers per tap, about
set leaf_load 20        ;# clock pins per leaf buffer, at most
set leaf_span 100.0     ;# um across a leaf's pins, at most
set middle_load 8       ;# buffers or clock gates driven by one buffer or gate, at most
set middle_span 200.0   ;# um across the cells that one buffer or gate drives, at most

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# MACRO OBSTRUCTIONS

# Trunk wires run on met3 and met4, which the SRAMs block, so no trunk
# segment may cross one, and no clock cell is put down on one.
set obstructions {}
set arm_macro_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend obstructions [list [expr {[um [$box xMin]] - 3}] [expr {[um [$box yMin]] - 3}] \
    [expr {[um [$box xMax]] + 3}] [expr {[um [$box yMax]] + 3}]]
  if {[um [$box xMin]] > [dict get $shape notch_x]} {
    set arm_macro_top [expr {max($arm_macro_top, [um [$box yMax]])}]
  }
}

proc crosses_macro {x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $::obstructions {
    lassign $box bx0 by0 bx1 by1
    if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} { return 1 }
  }
  return 0
}

# A point on a macro moves to the nearest of its edges.
proc clear_of_macros {x y} {
  foreach box $::obstructions {
    lassign $box bx0 by0 bx1 by1
    if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} { continue }
    set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
      [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# GROUPS

proc centre_of {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Items are {x y object}. They are halved along the longer side until each
# group has at most limit items within span um.
proc split_groups {items limit span} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  concat [split_groups [lrange $items 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $items $half end] $limit $span]
}

proc pin_item {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}

# The SRAM address registers are closed to repair, so they are opened while
# their clock pins move.
proc move_sink {iterm net} {
  set inst [$iterm getInst]
  set closed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $closed
}

# FREE SITES

# New clock cells go to the free site nearest their ideal place, so that the
# crowded stretches (the staging buffers at the west pins) are not pushed
# apart by a legalizer. Rows are kept as sorted lists of occupied spans.
array set occupied {}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
  if {[$inst findITerm GCLK] ne "NULL"} { continue }
  set box [$inst getBBox]
  lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach y [array names occupied] {
  set occupied($y) [lsort -integer -index 0 $occupied($y)]
}

proc free_site {x y width height} {
  set rows $::row_list
  set low 0
  set high [expr {[llength $rows] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $rows $middle 0] + $height / 2 < $y} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  set best {}
  set best_cost 1e18
  set below [expr {$low - 1}]
  set above $low
  while {$below >= 0 || $above < [llength $rows]} {
    set dy_below [expr {$below >= 0 ? abs([lindex $rows $below 0] + $height / 2 - $y) : 1e18}]
    set dy_above [expr {$above < [llength $rows] ? abs([lindex $rows $above 0] + $height / 2 - $y) : 1e18}]
    if {min($dy_below, $dy_above) >= $best_cost} { break }
    if {$dy_below < $dy_above} {
      set row [lindex $rows $below]
      incr below -1
    } else {
      set row [lindex $rows $above]
      incr above
    }
    lassign $row row_y row_x0 row_x1 step orient
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    set start $row_x0
    set spans [expr {[info exists ::occupied($row_y)] ? $::occupied($row_y) : {}}]
    lappend spans [list $row_x1 $row_x1]
    foreach span $spans {
      lassign $span span_x0 span_x1
      if {$span_x1 <= $start} { continue }
      set end [expr {min($span_x0, $row_x1)}]
      if {$end - $start >= $width} {
        set position [expr {max($start, min($end - $width, $x - $width / 2))}]
        set position [expr {$row_x0 + (($position - $row_x0 + $step - 1) / $step) * $step}]
        if {$position + $width > $end} {
          set position [expr {$row_x0 + (($end - $width - $row_x0) / $step) * $step}]
        }
        if {$position >= $start} {
          set cost [expr {abs($position + $width / 2 - $x) + $dy}]
          if {$cost < $best_cost} {
            set best [list $position $row_y $orient]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $span_x1)}]
      if {$start >= $row_x1} { break }
    }
  }
  return $best
}

# The placer's regions keep out every cell that is not their member, so a new
# cell joins the region that it lands in.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}

proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach entry $::region_boxes {
    lassign $entry x0 y0 x1 y1 region
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] removeInst $inst
      }
      $region addInst $inst
      return
    }
  }
  if {[$inst getRegion] ne "NULL"} {
    [$inst getRegion] removeInst $inst
  }
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [free_site [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $width [$master getHeight]]
  if {$site eq ""} {
    error "Clock tree: no free site for [$inst getName]"
  }
  lassign $site site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  join_region $inst
  set spans [expr {[info exists ::occupied($site_y)] ? $::occupied($site_y) : {}}]
  lappend spans [list $site_x [expr {$site_x + $width}]]
  set ::occupied($site_y) [lsort -integer -index 0 $spans]
}

# CLOCK GATES

# A gate is copied until each copy clocks one compact group of registers,
# and each copy stands at the centre of its group. Placement alone puts a gate
# beside the logic of its enable, which may be far from its registers.
set clock_net [[$block findBTerm clk_core] getNet]
set copies 0
set gate_count 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  set gated [$gate findITerm GCLK]
  if {![$iterm isInputSignal] || $gated eq "NULL" || [$gated getNet] eq "NULL"} { continue }
  $gate swapMaster $gate_master
  set registers {}
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} { lappend registers [pin_item $load] }
  }
  set groups [split_groups $registers [expr {$leaf_load * $middle_load}] $middle_span]
  place_at $gate {*}[centre_of [lindex $groups 0]]
  set index 1
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[[$gated getNet] getName]_copy_$index"]
    [$copy findITerm GCLK] connect $net
    foreach register $group {
      move_sink [lindex $register 2] $net
    }
    place_at $copy {*}[centre_of $group]
    incr copies
    incr index
  }
  incr gate_count
}

# SINKS

set clock_pin [[$block findBTerm clk_core] getBBox]
set root_x [um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set root_y [um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
set hub_y $root_y

set west_east 0
set rows {}
foreach box $obstructions {
  if {[lindex $box 0] < [dict get $shape notch_x]} {
    set west_east [expr {max($west_east, [lindex $box 2])}]
    lappend rows [list [lindex $box 1] [lindex $box 3]]
  }
}
set rows [lsort -unique -real -index 0 $rows]
set hub_x [expr {($west_east + [dict get $shape notch_x]) / 2.0}]

# Zones are the bands of the west column, the corridor, and the arm above and
# below its SRAMs. A point beside a macro row goes to the nearer band.
proc zone_of {x y} {
  if {$x > [dict get $::shape notch_x] - [dict get $::shape core_x0]} {
    return [expr {$y > $::arm_macro_top ? "arm_upper" : "arm_lower"}]
  }
  if {$x > $::west_east} { return corridor }
  set band 0
  foreach row $::rows {
    lassign $row y0 y1
    if {$y >= $y1 || ($y > $y0 && $y - $y0 > $y1 - $y)} {
      incr band
    }
  }
  return band_$band
}

# A clock gate weighs as many as the registers behind it, so that the taps
# share the registers evenly.
array set zone_sinks {}
array set zone_weight {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set weight 1
  set gated [[$iterm getInst] findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set weight [expr {[llength [[$gated getNet] getITerms]] - 1}]
  }
  lassign [pin_item $iterm] x y
  set zone [zone_of $x $y]
  lappend zone_sinks($zone) [list $x $y $weight $iterm]
  set zone_weight($zone) [expr {[info exists zone_weight($zone)] ? $zone_weight($zone) + $weight : $weight}]
}

# TAPS

# A zone is cut into stretches of equal weight, along x in the bands and the
# arm and along y in the corridor. The tap stands at the weighted centre of
# its stretch.
set taps {}
foreach zone [lsort [array names zone_sinks]] {
  set count [expr {max(1, round(double($zone_weight($zone)) / $tap_load))}]
  set axis [expr {$zone eq "corridor" ? 1 : 0}]
  set sinks [lsort -real -index $axis $zone_sinks($zone)]
  set share [expr {double($zone_weight($zone)) / $count}]
  set group {}
  set weight 0
  set done 0
  foreach sink $sinks {
    lappend group $sink
    incr weight [lindex $sink 2]
    if {($weight >= $share - 0.5 && $done < $count - 1) || $sink eq [lindex $sinks end]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        lassign $member x y member_weight
        set sum_x [expr {$sum_x + $x * $member_weight}]
        set sum_y [expr {$sum_y + $y * $member_weight}]
      }
      lappend taps [list $zone {*}[clear_of_macros [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] $group]
      set group {}
      set weight 0
      incr done
    }
  }
}

# ROUTES

# A chain leaves the hub along y to a free height, runs along x and turns to
# its tap. The free height is the tap's own unless that run would cross a
# macro, as in the lower arm, where the run passes below or above the SRAMs.
proc route_to {x y} {
  set heights [list $y [expr {[dict get $::shape core_y0] + 20}] [expr {$::arm_macro_top + 20}]]
  foreach height $heights {
    if {![crosses_macro $::hub_x $::hub_y $::hub_x $height] && ![crosses_macro $::hub_x $height $x $height] \
        && ![crosses_macro $x $height $x $y]} {
      return [list [list $::hub_x $::hub_y] [list $::hub_x $height] [list $x $height] [list $x $y]]
    }
  }
  error "Clock tree: no route from the hub to a tap at ($x, $y) clear of the SRAMs"
}

proc route_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $i == [llength $points] - 1} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
}

# BUFFERS

set tree_cells {}
set tree_nets {}

proc add_buffer {name input x y {master ""}} {
  if {[$::block findInst $name] ne "NULL"} {
    error "Clock tree: $name exists already, so the tree was built before"
  }
  set inst [odb::dbInst_create $::block [expr {$master eq "" ? $::buffer : $master}] $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $::block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  lappend ::tree_cells $inst
  lappend ::tree_nets $output
  return $output
}

# Stages buffers from the start of the route to its end, so that each one
# drives the wire to the next.
proc add_chain {name input points stages} {
  set length [route_length $points]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$stages > 1 ? $length * $stage / double($stages - 1) : $length}]
    set net [add_buffer "${name}_$stage" $net {*}[point_along $points $distance]]
  }
  return $net
}

# Leaf buffers on the given net, each for a group of clock pins; returns
# them as items for the level above.
proc add_leaves {name net pins} {
  set leaves {}
  set index 0
  foreach group [split_groups $pins $::leaf_load $::leaf_span] {
    set output [add_buffer "${name}_leaf_$index" $net {*}[centre_of $group]]
    foreach pin $group {
      move_sink [lindex $pin 2] $output
    }
    lappend leaves [list {*}[centre_of $group] [lindex $::tree_cells end]]
    incr index
  }
  return $leaves
}

# TRUNK

# The sinks leave the port's net first, so that it keeps only the root.
foreach tap $taps {
  foreach member [lindex $tap 3] {
    move_sink [lindex $member 3] NULL
  }
}

set root_points [list [list $root_x $root_y] [list $hub_x $hub_y]]
set root_stages [expr {1 + int(ceil([route_length $root_points] / $stage_length))}]
set hub [add_chain clock_root $clock_net $root_points $root_stages]

set longest 0.0
set routes {}
foreach tap $taps {
  lassign $tap zone x y
  set points [route_to $x $y]
  lappend routes $points
  set longest [expr {max($longest, [route_length $points])}]
}
set stages [expr {1 + int(ceil($longest / $stage_length))}]

array set branches {}
set tap_index 0
set gate_index 0
set tap_buffers {}
foreach tap $taps points $routes {
  lassign $tap zone x y members
  lassign [lindex $points 1] turn_x turn_y
  lassign [lindex $points 2] run_x run_y
  if {$turn_y > $hub_y + 1} {
    set direction north
  } elseif {$turn_y < $hub_y - 1} {
    set direction south
  } elseif {$run_x < $hub_x} {
    set direction west
  } else {
    set direction east
  }
  if {![info exists branches($direction)]} {
    set branches($direction) [add_buffer clock_branch_$direction $hub $hub_x $hub_y]
  }
  set name clock_tap_$tap_index
  set net [add_chain $name $branches($direction) $points $stages]
  lappend tap_buffers [lindex $tree_cells end]

  # LOCAL TREE

  # Middle buffers and clock gates hang in groups on upper buffers, which
  # keep the load on the tap's own net small.
  set pins {}
  set middles {}
  foreach member $members {
    set iterm [lindex $member 3]
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated eq "NULL"} {
      lappend pins [pin_item $iterm]
      continue
    }
    set registers {}
    foreach load [[$gated getNet] getITerms] {
      if {[$load isInputSignal]} { lappend registers [pin_item $load] }
    }
    add_leaves "${name}_gate_[incr gate_index]" [$gated getNet] $registers
    lappend middles [lreplace [pin_item $iterm] 2 2 $iterm]
  }
  set middle_index 0
  foreach group [split_groups [add_leaves $name NULL $pins] $middle_load $middle_span] {
    set output [add_buffer "${name}_middle_$middle_index" NULL {*}[centre_of $group]]
    foreach leaf $group {
      [[lindex $leaf 2] findITerm A] connect $output
    }
    set middle [lindex $tree_cells end]
    set input [add_buffer "${name}_middle_${middle_index}_delay" NULL {*}[centre_of $group] $middle_master]
    [$middle findITerm A] connect $input
    lappend middles [list {*}[centre_of $group] [[lindex $tree_cells end] findITerm A]]
    incr middle_index
  }
  set upper_index 0
  foreach group [split_groups $middles $middle_load $middle_span] {
    set output [add_buffer "${name}_upper_$upper_index" $net {*}[centre_of $group]]
    foreach middle $group {
      move_sink [lindex $middle 2] $output
    }
    incr upper_index
  }
  incr tap_index
}
puts [format "Clock tree: %d clock gates with %d copies, %d taps, %d stages to the hub, %d from a branch to each tap, %d buffers" \
  $gate_count $copies [llength $taps] $root_stages $stages [llength $tree_cells]]

# BALANCE

# Chains to near taps have short wires and arrive early. Each tap gets as many
# further buffers ahead of it as bring the mean arrival at its registers, on
# the estimate at the slow corner, within half a buffer of the latest tap.
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[clock_pins_below [$output getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc tap_latencies {} {
  set means {}
  foreach tap $::tap_buffers {
    set sum 0.0
    set count 0
    foreach pin [clock_pins_below [[$tap findITerm X] getNet]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} { continue }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

set_propagated_clock [all_clocks]
set pad_delay 0.25  ;# ns, one clkbuf_16 driving the next at the slow corner
set pads 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set means [tap_latencies]
  set latest [tcl::mathfunc::max {*}$means]
  foreach tap $tap_buffers mean $means {
    set count [expr {int(round(($latest - $mean) / $pad_delay))}]
    set input [$tap findITerm A]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      $input disconnect
      set output [add_buffer "[$tap getName]_pad_${pass}_$index" $net [um $x] [um $y]]
      $input connect $output
      incr pads
    }
  }
}
estimate_parasitics -placement
set means [tap_latencies]
puts [format "Clock tree: %d buffers pad the taps, whose mean latencies now lie between %.3f and %.3f ns" \
  $pads [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# The register clock's tree is left to the tree builder.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list [[[$block findBTerm clk_reg] getNet] getName]]]]

# Every cell and net of the tree is closed to repair. The new cells are
# legalized before the tree builder runs.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
detailed_placement
