# FANOUT TREES

# The synchronized resets and scan_en reach their pins through trees of
# buffers built here and closed to repair. Left to repair, the core reset
# became a chain of some forty small buffers in series, 7 ns long, and leaves
# of scan_en were driven from the channels between the SRAMs through 2 mm of
# detour. This is sourced after clock_tree.tcl, whose site search and grouping
# it uses.
global block db dbu occupied row_list region_boxes fanout_nets leaf_master trunk_master inverter_master \
  fanout_leaf_load fanout_leaf_span fanout_branch_load fanout_middle_span fanout_upper_span fanout_stage
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_8]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_16]
set inverter_master [$db findMaster sky130_fd_sc_hd__inv_16]
set fanout_leaf_load 16       ;# pins per leaf buffer, at most
set fanout_leaf_span 300.0    ;# um across a leaf's pins, at most
set fanout_branch_load 8      ;# buffers driven by a middle or upper buffer, at most
set fanout_middle_span 1000.0 ;# um across a middle buffer's leaves, at most
set fanout_upper_span 2000.0  ;# um across an upper buffer's middle buffers, at most
set fanout_stage 800.0        ;# um between the buffers of a chain, at most
set fanout_nets {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The pins behind a net, through the buffers and inverters that repair put on
# it, each with the parity of the inverters on its way. The cells passed are
# listed for removal.
proc fanout_loads {net parity} {
  upvar passed passed
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      lappend pins [list $iterm $parity]
    } elseif {[regexp {__(buf|clkbuf|bufbuf)_[0-9]+$} $master]} {
      lappend passed $inst
      lappend pins {*}[fanout_loads [output_net $inst] $parity]
    } elseif {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
      lappend passed $inst
      lappend pins {*}[fanout_loads [output_net $inst] [expr {1 - $parity}]]
    } else {
      lappend pins [list $iterm $parity]
    }
  }
  return $pins
}

proc add_fanout_cell {name master input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $::block "${name}_out"]
  [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $output
  place_at $inst $x $y
  lappend ::fanout_nets $output
  return $inst
}

# Groups of the items below, each under a new buffer at its centre; returns
# the buffers as items for the level above.
proc add_level {name master items load span} {
  set level {}
  set index 0
  foreach group [split_groups $items $load $span] {
    set buffer [add_fanout_cell "${name}_$index" $master NULL {*}[centre_of $group]]
    foreach item $group {
      move_sink [lindex $item 2] [output_net $buffer]
    }
    lappend level [list {*}[centre_of $group] [$buffer findITerm A]]
    incr index
  }
  return $level
}

# A tree from the root net to the given pins: leaves, middle and upper
# buffers, and a chain of buffers from a buffer at the root to each upper
# buffer, so that the root's own net stays short.
proc build_tree {name root root_x root_y pins} {
  set leaves [add_level ${name}_leaf $::leaf_master [lmap iterm $pins {pin_item $iterm}] \
    $::fanout_leaf_load $::fanout_leaf_span]
  set middles [add_level ${name}_middle $::trunk_master $leaves $::fanout_branch_load $::fanout_middle_span]
  set uppers [add_level ${name}_upper $::trunk_master $middles $::fanout_branch_load $::fanout_upper_span]
  set start [add_fanout_cell ${name}_root $::trunk_master $root $root_x $root_y]
  set index 0
  foreach upper $uppers {
    lassign $upper x y input
    set stages [expr {int(ceil((abs($x - $root_x) + abs($y - $root_y)) / $::fanout_stage))}]
    set net [output_net $start]
    for {set stage 1} {$stage < $stages} {incr stage} {
      set share [expr {double($stage) / $stages}]
      set chain [add_fanout_cell "${name}_chain_${index}_$stage" $::trunk_master $net \
        [expr {$root_x + ($x - $root_x) * $share}] [expr {$root_y + ($y - $root_y) * $share}]]
      set net [output_net $chain]
    }
    move_sink $input $net
    incr index
  }
  list [llength $leaves] [llength $middles] [llength $uppers]
}

# The net's old buffers and inverters go, and the pins of each parity get a
# tree of their own, the odd ones behind an inverter at the root.
proc rebuild_fanout {name root root_x root_y} {

  set passed {}
  set loads [fanout_loads $root 0]
  foreach entry $loads {
    move_sink [lindex $entry 0] NULL
  }
  foreach inst $passed {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $root && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }

  set even [lmap entry $loads {expr {[lindex $entry 1] == 0 ? [lindex $entry 0] : [continue]}}]
  set odd [lmap entry $loads {expr {[lindex $entry 1] == 1 ? [lindex $entry 0] : [continue]}}]
  set shape [build_tree $name $root $root_x $root_y $even]
  if {[llength $odd] > 0} {
    set inverter [add_fanout_cell ${name}_inverted $::inverter_master $root $root_x $root_y]
    build_tree ${name}_inverted [output_net $inverter] $root_x $root_y $odd
  }
  puts [format "Fanout tree: %s drives %d pins (%d inverted) through %d leaves, %d middle and %d upper buffers; %d repair cells removed" \
    $name [llength $loads] [llength $odd] {*}$shape [llength $passed]]
}

# The multiplexer of the test bypass behind a net, through buffers.
proc bypass_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__mux2_[0-9]+$} $master]} { return $inst }
    if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
      set found [bypass_of [output_net $inst]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

# SYNCHRONIZED RESETS

# The root is the test bypass behind each synchronizer's second stage, which
# also drives the scan chain, on its own or through buffers. It takes its
# strongest size.
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+_reset)\.second_stage} [$inst getName] -> unit]} { continue }
  set bypass [bypass_of [output_net $inst]]
  if {$bypass eq "NULL"} {
    error "Fanout tree $unit: no test bypass behind its second stage"
  }
  $bypass swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
  lassign [$bypass getLocation] x y
  lappend roots ${unit}_tree [output_net $bypass] [um $x] [um $y]
}
if {[llength $roots] == 0} {
  error "Fanout tree: no synchronized reset found"
}

# SCAN ENABLE

# The root is the port's own net. Its old buffers go too, and the first
# buffer of the new tree, at the pin, is the port's buffer.
set scan_enable [$block findBTerm scan_en]
set pin [$scan_enable getBBox]
set core [$block getCoreArea]
lappend roots scan_en_tree [$scan_enable getNet] \
  [um [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]] \
  [um [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]]

foreach {name root x y} $roots {
  rebuild_fanout $name $root $x $y
}
foreach {name root x y} $roots {
  lappend fanout_nets $root
}
foreach net $fanout_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
  }
}
