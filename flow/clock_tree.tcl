source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this inside a procedure, and the procedures below share
# these names.
global block db shape dbu obstructions occupied row_list region_boxes tree_cells tree_nets \
  wire_cap input_caps register_cap macro_cap table_loads delay_table slew_table tree_slew leaf_slew leaf_limit leaf_reach group_leaves local_span sized_leaves tap_buffers

# CLOCK PLAN

# clk_core enters on the west edge in the middle band. The root buffer at the
# pin drives the trunk east along the band to one trunk repeater, whose net is
# the spine: it runs on along the band to the corridor, past the sink-weighted
# centre. Every path then passes the same seven stages. A rib buffer on the
# spine drives each region, a region buffer each sub-region and a tap buffer
# each tap. Below a tap, a clock gate or, for free registers, a matching
# buffer drives the leaf buffers, and each leaf buffer one cluster of
# registers. Groups are cut by estimated load and span, so every net stays
# within its driver's slew at the slow corner. Taps that still arrive early
# get one pad buffer ahead of their tap buffer, the eighth stage.

set block [ord::get_db_block]
set db [ord::get_db]
set shape [outline]
set dbu [dict get $shape dbu]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master {name} { [ord::get_db] findMaster sky130_fd_sc_hd__$name }

# LOADS

# Clock pin capacitance in fF (slow corner Liberty), and wire capacitance per
# um as the flow estimates a clock net on met3.
set wire_cap 0.215
set input_caps {clkbuf_2 1.8 clkbuf_4 2.1 clkbuf_8 3.9 clkbuf_16 7.5 sdlclkp_2 3.4 sdlclkp_4 4.0}
set register_cap 1.7
set macro_cap 6.9

# Delay and output slew in ns at the slow corner, with 0.3 ns at the input,
# for loads of 8, 30, 60, 100, 150, 200 and 250 fF (from the kit's Liberty).
set table_loads {8 30 60 100 150 200 250}
set delay_table {
  clkbuf_2 {0.30 0.42 0.58 0.79 1.06 1.32 1.58}
  clkbuf_4 {0.35 0.42 0.51 0.62 0.76 0.90 1.04}
  clkbuf_8 {0.33 0.37 0.42 0.49 0.57 0.64 0.72}
  clkbuf_16 {0.33 0.36 0.39 0.43 0.48 0.52 0.57}
  sdlclkp_2 {0.40 0.51 0.64 0.81 1.02 1.24 1.45}
  sdlclkp_4 {0.40 0.47 0.55 0.65 0.76 0.88 1.00}
}
set slew_table {
  clkbuf_2 {0.09 0.27 0.51 0.83 1.24 1.65 2.05}
  clkbuf_4 {0.07 0.17 0.30 0.47 0.69 0.92 1.14}
  clkbuf_8 {0.06 0.11 0.18 0.28 0.40 0.53 0.65}
  clkbuf_16 {0.05 0.08 0.13 0.18 0.25 0.32 0.39}
  sdlclkp_2 {0.10 0.27 0.49 0.80 1.19 1.57 1.96}
  sdlclkp_4 {0.09 0.18 0.30 0.47 0.69 0.91 1.12}
}
set tree_slew 0.32    ;# ns on a net inside the tree at the slow corner, at most, with room for routing
set leaf_slew 0.15    ;# ns at a clock pin at the slow corner on the table

proc table_value {table cell load} {
  set values [dict get $table $cell]
  set loads $::table_loads
  if {$load <= [lindex $loads 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $loads]} {incr i} {
    if {$load <= [lindex $loads $i] || $i == [llength $loads] - 1} {
      set low [lindex $loads [expr {$i - 1}]]
      set share [expr {($load - $low) / double([lindex $loads $i] - $low)}]
      return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
  }
}

# The cell among the candidates whose delay at this load comes nearest to the
# target within the slew limit; the strongest if none keeps the limit.
proc matched_cell {candidates load target slew} {
  set best [lindex $candidates end]
  set best_error 1e18
  foreach cell $candidates {
    if {[table_value $::slew_table $cell $load] > $slew} { continue }
    set error [expr {abs([table_value $::delay_table $cell $load] - $target)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  return $best
}

proc input_cap {name} { dict get $::input_caps $name }

# Rectilinear Steiner length of a net, estimated from the box around its pins.
proc wire_length {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {max($width + $height, 0.7 * sqrt([llength $items] * $width * $height))}
}

# Items are {x y object cap}; the driver stands at x, y.
proc net_load {x y items} {
  set load 0.0
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  expr {$load + $::wire_cap * [wire_length [concat [list [list $x $y]] $items]]}
}

# MACRO OBSTRUCTIONS

# No clock cell is put down on an SRAM or in the 3 um around it.
set obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend obstructions [list [expr {[um [$box xMin]] - 3}] [expr {[um [$box yMin]] - 3}] \
    [expr {[um [$box xMax]] + 3}] [expr {[um [$box yMax]] + 3}]]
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

proc halves {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]
}

proc span_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A group straddles an SRAM when one lies across its box, so that its wires
# would run round the macro.
proc straddles_macro {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::obstructions {
    lassign $box bx0 by0 bx1 by1
    if {($by0 > $y0 && $by1 < $y1 && $bx0 < $x1 && $bx1 > $x0) || ($bx0 > $x0 && $bx1 < $x1 && $by0 < $y1 && $by1 > $y0)} {
      return 1
    }
  }
  return 0
}

# Items are halved along the longer side until each group has at most limit
# items within span um.
proc split_groups {items limit span} {
  if {[llength $items] == 0} {
    return {}
  }
  if {[llength $items] == 1 || ([llength $items] <= $limit && [span_of $items] <= $span)} {
    return [list $items]
  }
  lassign [halves $items] first second
  concat [split_groups $first $limit $span] [split_groups $second $limit $span]
}

# The same, until a driver at the centre of each group sees at most limit fF.
proc split_load {items limit span} {
  if {[llength $items] == 0} {
    return {}
  }
  if {[llength $items] == 1 || ([net_load {*}[centre_of $items] $items] <= $limit && [span_of $items] <= $span \
      && ![straddles_macro $items])} {
    return [list $items]
  }
  lassign [halves $items] first second
  concat [split_load $first $limit $span] [split_load $second $limit $span]
}

proc pin_item {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm \
    [expr {[[$inst getMaster] isBlock] ? $::macro_cap : $::register_cap}]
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

# BUFFERS

set tree_cells {}
set tree_nets {}
set sized_leaves {}
set sized_locals {}
set sized_taps {}

proc add_buffer {name size input x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "Clock tree: $name exists already, so the tree was built before"
  }
  set inst [odb::dbInst_create $::block [master $size] $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $::block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  lappend ::tree_cells $inst
  lappend ::tree_nets $output
  return $inst
}

proc output_of {inst} { [$inst findITerm X] getNet }

# LOCAL GROUPS

# A gate, or a matching buffer for free registers, stands at the centre of its
# group with its leaf buffers beside it, and each leaf drives one cluster of
# the group's clock pins from there. The gate's own net is then short, and
# the leaves carry the wire. A leaf's cluster is halved until its load keeps
# the clock pin slew, and a group until it needs at most six leaves.
set leaf_limit 90.0    ;# fF on a leaf buffer, at most
set leaf_reach 300.0   ;# um from a leaf buffer to its farthest clock pin, at most
set group_leaves 6
set local_span 700.0   ;# um across a group's clock pins, at most

proc reach_of {x y items} {
  tcl::mathfunc::max {*}[lmap item $items {expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}}]
}

proc clusters_from {x y items limit} {
  if {[llength $items] <= 1 || ([net_load $x $y $items] <= $limit && [reach_of $x $y $items] <= $::leaf_reach)} {
    return [list $items]
  }
  lassign [halves $items] first second
  concat [clusters_from $x $y $first $limit] [clusters_from $x $y $second $limit]
}

proc local_groups {pins} {
  lassign [clear_of_macros {*}[centre_of $pins]] x y
  set clusters [clusters_from $x $y $pins $::leaf_limit]
  set heaviest [tcl::mathfunc::max {*}[lmap cluster $clusters {net_load $x $y $cluster}]]
  if {([llength $clusters] <= $::group_leaves && $heaviest <= $::leaf_limit && [span_of $pins] <= $::local_span \
      && [reach_of $x $y $pins] <= $::leaf_reach \
      && ![straddles_macro $pins]) || [llength $pins] <= 1} {
    return [list [list $x $y $clusters]]
  }
  lassign [halves $pins] first second
  concat [local_groups $first] [local_groups $second]
}

# Leaf buffers at x, y, one for each cluster, each the smallest that keeps
# its clock pins' slew; returns the load that they put on their driver.
proc add_leaves {name x y clusters driver_net} {
  set load 0.0
  set index 0
  foreach cluster $clusters {
    set pins_load [net_load $x $y $cluster]
    set size clkbuf_16
    foreach cell {clkbuf_4 clkbuf_8 clkbuf_16} {
      if {[table_value $::slew_table $cell $pins_load] <= $::leaf_slew} {
        set size $cell
        break
      }
    }
    set leaf [add_buffer ${name}_leaf_$index $size $driver_net $x $y]
    lappend ::sized_leaves [list $leaf $pins_load {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} $::leaf_slew]
    foreach pin $cluster {
      move_sink [lindex $pin 2] [output_of $leaf]
    }
    set load [expr {$load + [input_cap $size]}]
    incr index
  }
  expr {$load + $::wire_cap * 10.0 * [llength $clusters]}
}

# CLOCK GATES

set clock_net [[$block findBTerm clk_core] getNet]
set locals {}
set free {}
set gate_count 0
set copies 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set gate [$iterm getInst]
  set gated [$gate findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    lappend free [pin_item $iterm]
    continue
  }
  set gated_net [$gated getNet]
  set registers {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} { lappend registers [pin_item $load] }
  }
  set index 0
  foreach group [local_groups $registers] {
    lassign $group x y clusters
    if {$index == 0} {
      set cell $gate
      set net $gated_net
    } else {
      set cell [odb::dbInst_create $block [master sdlclkp_4] "[$gate getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      [$cell findITerm GCLK] connect $net
      incr copies
    }
    set load [add_leaves clock_gate_${gate_count}_$index $x $y $clusters $net]
    place_at $cell $x $y
    lappend locals [list $x $y $cell $load gate]
    incr index
  }
  incr gate_count
}

# FREE REGISTERS

# An SRAM clock pin lies on the macro's edge, away from the registers, and a
# leaf that reached it from a register group broke the clock pin slew. Each
# gets a matching buffer and a leaf of its own at the pin.
set matches 0
set registers {}
foreach pin $free {
  if {![[[[lindex $pin 2] getInst] getMaster] isBlock]} {
    lappend registers $pin
    continue
  }
  lassign [clear_of_macros {*}[lrange $pin 0 1]] x y
  set match [add_buffer clock_match_$matches clkbuf_4 NULL $x $y]
  set load [add_leaves clock_match_$matches $x $y [list [list $pin]] [output_of $match]]
  lappend locals [list $x $y $match $load match]
  incr matches
}
foreach group [local_groups $registers] {
  lassign $group x y clusters
  set match [add_buffer clock_match_$matches clkbuf_4 NULL $x $y]
  set load [add_leaves clock_match_$matches $x $y $clusters [output_of $match]]
  lappend locals [list $x $y $match $load match]
  incr matches
}

# The gates are sized so that their delays come near the slowest gate's, and
# the matching buffers to the same delay.
set target 0.0
foreach local $locals {
  set target [expr {max($target, [table_value $delay_table sdlclkp_4 [lindex $local 3]])}]
}
set leaf_loads [dict create]
foreach entry $sized_leaves {
  dict set leaf_loads [lindex $entry 0] [lindex $entry 1]
}
set local_items {}
foreach local $locals {
  lassign $local x y cell load kind
  if {$kind eq "gate"} {
    set size [matched_cell {sdlclkp_2 sdlclkp_4} $load $target $tree_slew]
    $cell swapMaster [master $size]
    set input [$cell findITerm CLK]
    lappend sized_locals [list $cell $load {sdlclkp_2 sdlclkp_4} $tree_slew]
  } else {
    set size [matched_cell {clkbuf_2 clkbuf_4 clkbuf_8} $load $target $tree_slew]
    $cell swapMaster [master $size]
    set input [$cell findITerm A]
    lappend sized_locals [list $cell $load {clkbuf_2 clkbuf_4 clkbuf_8} $tree_slew]
  }
  set delay [table_value $delay_table $size $load]
  set leaf_delays {}
  foreach iterm [[expr {$kind eq "gate" ? [[$cell findITerm GCLK] getNet] : [output_of $cell]}] getITerms] {
    set leaf [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $leaf_loads $leaf]} {
      lappend leaf_delays [table_value $delay_table [string map {sky130_fd_sc_hd__ ""} [[$leaf getMaster] getName]] \
        [dict get $leaf_loads $leaf]]
    }
  }
  set delay [expr {$delay + [tcl::mathop::+ 0.0 {*}$leaf_delays] / max(1, [llength $leaf_delays])}]
  lappend local_items [list $x $y $input [input_cap $size] $delay]
}
puts [format "Clock tree: gates and matching buffers aimed at %.3f ns" $target]

# TAPS AND REGIONS

# Gates and matching buffers are grouped into taps by place and load, taps
# into sub-regions and sub-regions into regions. A tap's buffer stands at the
# centre of its own gates and matching buffers, so that the branch net is
# shared on the way to the taps and the tap nets stay short; the balancing
# that follows pads the taps that arrive early. Each region's buffers stand
# at a node between the spine and the region's sub-regions. (Release 1.1's
# first tree formed taps within three classes of delay and put the tap
# buffers at their sub-region's centre: its skew was lower, and the
# workload's power about 4.5 mW higher, runs/tree-2.rst.)
set tap_limit 150.0        ;# fF of a tap's gates and their wire, at most
set tap_span 400.0
set subregion_taps 8
set subregion_span 700.0
set region_subregions 12
set region_span 2600.0

# In order of delay, so that where gates stand at one place, those of like
# delay fall into one tap.
set local_items [lsort -real -index 4 $local_items]
set taps {}
foreach group [split_load $local_items $tap_limit $tap_span] {
  lappend taps [list {*}[clear_of_macros {*}[centre_of $group]] $group]
}
set subregions [lmap group [split_groups $taps $subregion_taps $subregion_span] {
  list {*}[clear_of_macros {*}[centre_of $group]] $group
}]
set regions [split_groups $subregions $region_subregions $region_span]

# TRUNK AND SPINE

# The trunk runs east along the pin's band. Its second net, the spine, ends in
# the corridor at the west column's east edge, so that the farthest registers
# of the west column and of the arm lie about as far from it.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set spine_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set spine_end 0.0
foreach box $obstructions {
  if {[lindex $box 0] < [dict get $shape notch_x]} {
    set spine_end [expr {max($spine_end, [lindex $box 2] + 20.0)}]
  }
}
set spine_start [expr {$pin_x + 0.55 * ($spine_end - $pin_x)}]

foreach item $local_items {
  move_sink [lindex $item 2] NULL
}
set root [add_buffer clock_root clkbuf_16 $clock_net $pin_x $spine_y]
set trunk [add_buffer clock_trunk clkbuf_16 [output_of $root] $spine_start $spine_y]

# A region's node splits the way from the spine to its farthest sub-region
# evenly between the rib and the branch wires.
proc manhattan {x0 y0 x1 y1} { expr {abs($x1 - $x0) + abs($y1 - $y0)} }

proc region_node {attach_x attach_y region} {
  lassign [centre_of $region] centre_x centre_y
  set best {}
  set best_reach 1e18
  for {set step 0} {$step <= 20} {incr step} {
    set x [expr {$attach_x + ($centre_x - $attach_x) * $step / 20.0}]
    set y [expr {$attach_y + ($centre_y - $attach_y) * $step / 20.0}]
    set reach [manhattan $attach_x $attach_y $x $y]
    foreach subregion $region {
      set reach [expr {max($reach, [manhattan $x $y {*}[lrange $subregion 0 1]])}]
    }
    if {$reach < $best_reach} {
      set best [list $x $y]
      set best_reach $reach
    }
  }
  clear_of_macros {*}$best
}

set levels {rib {} branch {} tap {}}
set tap_buffers {}
set region_index 0
foreach region $regions {
  set attach_x [expr {min(max([lindex [centre_of $region] 0], $spine_start), $spine_end)}]
  set rib [add_buffer clock_rib_$region_index clkbuf_16 [output_of $trunk] $attach_x $spine_y]
  lassign [region_node $attach_x $spine_y $region] node_x node_y
  set rib_loads {}
  set subregion_index 0
  foreach subregion $region {
    lassign $subregion sub_x sub_y sub_taps
    set branch [add_buffer clock_branch_${region_index}_$subregion_index clkbuf_16 [output_of $rib] $node_x $node_y]
    lappend rib_loads [list $node_x $node_y $branch [input_cap clkbuf_16]]
    set branch_loads {}
    set tap_index 0
    foreach tap $sub_taps {
      lassign $tap tap_x tap_y
      set buffer [add_buffer clock_tap_${region_index}_${subregion_index}_$tap_index clkbuf_16 \
        [output_of $branch] $tap_x $tap_y]
      lappend branch_loads [list $tap_x $tap_y $buffer [input_cap clkbuf_16]]
      foreach item [lindex $tap 2] {
        move_sink [lindex $item 2] [output_of $buffer]
      }
      dict lappend levels tap [list $buffer [net_load $tap_x $tap_y [lindex $tap 2]]]
      lappend tap_buffers $buffer
      incr tap_index
    }
    dict lappend levels branch [list $branch [net_load $node_x $node_y $branch_loads]]
    incr subregion_index
  }
  dict lappend levels rib [list $rib [net_load $attach_x $spine_y $rib_loads]]
  incr region_index
}

# Within the rib and branch levels the buffers are sized so that their delays
# come near the slowest one's. Tap buffers are sized later, on the estimate.
foreach entry [dict get $levels tap] {
  lappend sized_taps [list {*}$entry {clkbuf_4 clkbuf_8 clkbuf_16} $tree_slew]
}
foreach level {rib branch} {
  set target 0.0
  foreach entry [dict get $levels $level] {
    set target [expr {max($target, [table_value $delay_table clkbuf_16 [lindex $entry 1]])}]
  }
  foreach entry [dict get $levels $level] {
    lassign $entry buffer load
    $buffer swapMaster [master [matched_cell {clkbuf_4 clkbuf_8 clkbuf_16} $load $target $tree_slew]]
  }
  puts [format "Clock tree: %s buffers aimed at %.3f ns" $level $target]
}

# The new cells are legalized here, so that the balancing, after the fanout
# trees are built, sees their final places.
detailed_placement
