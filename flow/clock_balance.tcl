# The flow sources this inside a procedure, after clock_tree.tcl and
# fanout_trees.tcl, and shares that procedure's names with them.

# BALANCE

# Each tap that arrives early at its registers, on the estimate at the slow
# corner, gets the one pad buffer ahead of its tap buffer whose delay at a
# light load comes nearest to its lead. Then the gates, the matching buffers
# and the leaf buffers are resized, within their slew limits, toward the mean
# arrival of all registers.
proc driven_net {inst} {
  foreach pin {X GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [driven_net $inst]
    if {$output ne "NULL"} {
      lappend pins {*}[clock_pins_below $output]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { continue }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

# Resizes each cell, within its slew limit, so that the mean arrival at the
# registers below it moves toward the target.
proc resize_toward {entry target} {
  lassign $entry inst load candidates slew
  set current [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
  set mean [mean_arrival [clock_pins_below [driven_net $inst]]]
  set wanted [expr {[table_value $::delay_table $current $load] + $target - $mean}]
  set size [matched_cell $candidates $load $wanted $slew]
  if {$size eq $current} { return 0 }
  $inst swapMaster [master $size]
  return 1
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [[driven_net $inst] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

set_propagated_clock [all_clocks]
set sized [dict create]
foreach entry [concat $sized_locals $sized_leaves] {
  dict set sized [lindex $entry 0] $entry
}
set resized 0

# Gates, matching buffers and leaves first, toward their own tap's mean.
foreach round {1 2 3} {
  estimate_parasitics -placement
  foreach tap $tap_buffers {
    set target [mean_arrival [clock_pins_below [output_of $tap]]]
    foreach local [loads_of $tap] {
      if {[dict exists $sized $local]} { incr resized [resize_toward [dict get $sized $local] $target] }
    }
  }
  estimate_parasitics -placement
  foreach tap $tap_buffers {
    set target [mean_arrival [clock_pins_below [output_of $tap]]]
    foreach local [loads_of $tap] {
      foreach leaf [loads_of $local] {
        if {[dict exists $sized $leaf]} { incr resized [resize_toward [dict get $sized $leaf] $target] }
      }
    }
  }
}

# Then each tap that arrives early gets one pad buffer ahead of it and a tap
# buffer size, whose delays together come nearest to its lead. This runs
# once: a second round on a new estimate overshot (runs/tree-1.rst, trials
# 22 to 24).
set pad_delays {none 0.0 clkbuf_2 0.30 clkbuf_4 0.34 clkdlybuf4s18_2 0.45 clkdlybuf4s25_2 0.61 clkdlybuf4s50_2 1.00}
set pad_of [dict create]
foreach round {1} {
  estimate_parasitics -placement
  set means [lmap tap $tap_buffers {mean_arrival [clock_pins_below [output_of $tap]]}]
  puts [format "Clock tree: round %d, tap means %.3f to %.3f ns" $round \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}$means]
  }
  foreach entry $sized_taps mean $means {
    lassign $entry tap load candidates slew
    set lead [expr {$latest - $mean}]
    set pad [expr {[dict exists $pad_of $tap] ? [dict get $pad_of $tap] : "NULL"}]
    set pad_now [expr {$pad eq "NULL" ? "none" : [string map {sky130_fd_sc_hd__ ""} [[$pad getMaster] getName]]}]
    set size_now [string map {sky130_fd_sc_hd__ ""} [[$tap getMaster] getName]]
    set now [expr {[dict get $pad_delays $pad_now] + [table_value $delay_table $size_now $load]}]
    set best [list $pad_now $size_now]
    set best_error [expr {abs($lead)}]
    foreach {pad_cell delay} $pad_delays {
      if {$pad_cell eq "none" && $pad ne "NULL"} { continue }
      foreach size $candidates {
        if {[table_value $slew_table $size $load] > $slew} { continue }
        set error [expr {abs($lead - $delay - [table_value $delay_table $size $load] + $now)}]
        if {$error < $best_error - 0.05} {
          set best [list $pad_cell $size]
          set best_error $error
        }
      }
    }
    lassign $best pad_cell size
    if {$size ne $size_now} {
      $tap swapMaster [master $size]
      incr resized
    }
    if {$pad_cell eq $pad_now} { continue }
    if {$pad ne "NULL"} {
      $pad swapMaster [master $pad_cell]
      continue
    }
    set input [$tap findITerm A]
    set net [$input getNet]
    lassign [$tap getLocation] x y
    $input disconnect
    set pad [add_buffer "[$tap getName]_pad" $pad_cell $net [um $x] [um $y]]
    $input connect [output_of $pad]
    dict set pad_of $tap $pad
  }
}
set pads [dict size $pad_of]

# Last, every sized cell toward the mean of all registers.
foreach round {1 2} {
  estimate_parasitics -placement
  set target [mean_arrival [clock_pins_below $clock_net]]
  foreach entry [concat $sized_taps $sized_locals] {
    incr resized [resize_toward $entry $target]
  }
  estimate_parasitics -placement
  foreach entry $sized_leaves {
    incr resized [resize_toward $entry $target]
  }
}

# A gate or matching buffer whose registers still arrive early, below a tap
# that has no pad, gets the pad ahead of it instead.
estimate_parasitics -placement
set target [mean_arrival [clock_pins_below $clock_net]]
set local_pads 0
foreach tap $tap_buffers {
  if {[dict exists $pad_of $tap]} { continue }
  foreach local [loads_of $tap] {
    set lead [expr {$target - [mean_arrival [clock_pins_below [driven_net $local]]]}]
    set best none
    set best_error [expr {abs($lead)}]
    foreach {pad_cell delay} $pad_delays {
      if {abs($lead - $delay) < $best_error - 0.05} {
        set best $pad_cell
        set best_error [expr {abs($lead - $delay)}]
      }
    }
    if {$best eq "none"} { continue }
    set input [expr {[$local findITerm A] ne "NULL" ? [$local findITerm A] : [$local findITerm CLK]}]
    set net [$input getNet]
    lassign [$local getLocation] x y
    $input disconnect
    set pad [add_buffer "clock_pad_$local_pads" $best $net [um $x] [um $y]]
    $input connect [output_of $pad]
    incr local_pads
  }
}
incr pads $local_pads

estimate_parasitics -placement
set arrivals [lmap pin [clock_pins_below $clock_net] {get_property $pin arrival_max_rise}]
puts [format "Clock tree: %d clock gates with %d copies, %d matching buffers, %d taps, %d sub-regions, %d regions, %d pads, %d cells, %d resized" \
  $gate_count $copies $matches [llength $tap_buffers] [llength $subregions] [llength $regions] $pads \
  [expr {[llength $tree_cells] + $gate_count + $copies}] $resized]
puts [format "Clock tree: register arrivals %.3f to %.3f ns on the estimate" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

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
