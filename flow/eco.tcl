# UPDATED KIT

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
source $::env(ECO_RC_TCL)

set banned {}
set banned_family {}
set file [open $::env(ECO_BANNED)]
foreach {cell family} [read $file] {
  lappend banned $cell
  dict set banned_family $cell $family
}
close $file
if {[llength $banned] == 0} {
  error "no banned cells in $::env(ECO_BANNED)"
}
set_dont_use [concat $banned $::env(ECO_DONT_USE)]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports $::env(ECO_RESULTS)

set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
source [file join [file dirname [info script]] tie_padding.tcl]

# REPLACEMENTS

# A banned clock buffer or clock inverter off the clock nets takes the plain
# buffer or inverter of the same drive, which has the same function and
# footprint (clkbuf_1 to buf_1, clkinv_1 to inv_1): the hold and repair
# buffers among them keep their size and drive, and the next drive of their
# own family cost more power on the workload. Every other banned cell takes
# the smallest allowed drive of its own family. The design uses no mux4,
# xor3 or xnor3 and no flop without an x2 twin, so no banned cell needs a
# decomposition; one that has no allowed twin stops the ECO here.
set library_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    lappend library_cells [$cell getName]
  }
}

set plain_family [dict create sky130_fd_sc_hd__clkbuf sky130_fd_sc_hd__buf sky130_fd_sc_hd__clkinv sky130_fd_sc_hd__inv]

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc replacement_of {cell {inst ""}} {
  global banned library_cells plain_family
  if {![regexp {^(.*)_([0-9]+)$} $cell -> family drive]} {
    return ""
  }
  if {$inst ne "" && [dict exists $plain_family $family] && ![on_clock_net $inst]} {
    set plain [dict get $plain_family $family]_$drive
    set own [[ord::get_db] findMaster $cell]
    set other [[ord::get_db] findMaster $plain]
    if {$other ne "NULL" && [lsearch -exact $banned $plain] < 0 && [$other getWidth] == [$own getWidth]} {
      return $plain
    }
  }
  set best ""
  set best_drive 0
  foreach candidate $library_cells {
    if {![regexp {^(.*)_([0-9]+)$} $candidate -> other other_drive]} { continue }
    if {$other ne $family || [lsearch -exact $banned $candidate] >= 0} { continue }
    if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
      set best $candidate
      set best_drive $other_drive
    }
  }
  return $best
}

set remove_fillers_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr remove_fillers_count
  }
}
remove_fillers
puts "ECO: removed $remove_fillers_count fillers"

global_route -start_incremental

set swaps {}
array set swapped {}
set missing {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[lsearch -exact $banned $cell] < 0} { continue }
  set target [replacement_of $cell $inst]
  if {$target eq ""} {
    lappend missing "[$inst getName] ($cell)"
    continue
  }
  dict lappend swaps "$cell $target" [$inst getName]
  set swapped([$inst getName]) 1
}
if {[llength $missing] > 0} {
  error "banned instances without an allowed twin: [lrange $missing 0 19]"
}

set report [open $reports/eco_swaps.rpt w]
puts $report [format "%-10s %-30s %-30s %8s" family from to instances]
dict for {pair names} $swaps {
  lassign $pair cell target
  foreach name $names {
    if {![replace_cell $name $target]} {
      error "replace_cell failed on $name"
    }
  }
  puts $report [format "%-10s %-30s %-30s %8d" [dict get $banned_family $cell] $cell $target [llength $names]]
}
close $report
puts "ECO: [array size swapped] banned instances replaced"

# LEGALIZATION

# Registers fixed at the SRAM pins and ports abut, and left to the legalizer
# the replaced ones among them went up to 343 um away. Each is placed again
# first, on the free sites nearest its old place, where only other fixed
# cells count as taken; then it is fixed again, and the legalizer moves the
# cells that stand in its way. Of the others, the legalizer leaves legal cells
# where they stand, so only the replaced cells and the neighbours that must
# give way to them move.
set before {}
set released {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[info exists swapped([$inst getName])] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend released $inst
  }
}

set dbu [$block getDbUnitsPerMicron]
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} { continue }
  if {[info exists swapped([$inst getName])]} { continue }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc nearest_free_site {x y width reach} {
  global taken rows
  set best {}
  set best_cost $reach
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient step
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} { continue }
    set start [expr {$row_x0 + round(double($x - $row_x0) / $step) * $step}]
    for {set offset 0} {$offset + $dy < $best_cost} {incr offset $step} {
      foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} { continue }
        set clear 1
        if {[info exists taken($row_y)]} {
          foreach span $taken($row_y) {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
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

set reach [expr {round(60.0 * $dbu)}]
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $released] {
  lassign [dict get $before [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set site [nearest_free_site $x $y $width $reach]
  if {$site eq ""} {
    error "no free site within 60 um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$inst getName]"
  }
  lassign $site site_x site_y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend taken($site_y) [list $site_x [expr {$site_x + $width}]]
}
puts "ECO: [llength $released] fixed registers replaced and placed again beside their pins"

detailed_placement
check_placement -verbose

# WIRES OF THE CHANGED CELLS

# Every net of a replaced or moved cell loses its wires: the larger cells'
# pins lie elsewhere. The incremental global route gives them new guides.
set moved 0
set moves {}
set touched_nets {}
foreach inst [$block getInsts] {
  set changed [info exists swapped([$inst getName])]
  set old [dict get $before [$inst getName]]
  if {[$inst getLocation] ne $old} {
    incr moved
    set changed 1
    lassign [$inst getLocation] x y
    lappend moves [list [expr {(abs($x - [lindex $old 0]) + abs($y - [lindex $old 1])) / double([$block getDbUnitsPerMicron])}] \
      [$inst getName] [[$inst getMaster] getName] [info exists swapped([$inst getName])]]
  }
  if {!$changed} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched_nets [$net getName] $net
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $reports/eco_moves.rpt w]
set bins {0 1 2 5 10 20 50 100 1000000}
for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
  set low [lindex $bins $bin]
  set high [lindex $bins [expr {$bin + 1}]]
  set count 0
  foreach move $moves {
    if {[lindex $move 0] >= $low && [lindex $move 0] < $high} { incr count }
  }
  puts $report [format "moved %g to %g um: %d cells" $low $high $count]
}
puts $report "\nfarthest moves (um, instance, cell, replaced):"
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 39] {
  puts $report [format "%8.1f %s %s %d" {*}$move]
}
close $report
puts "ECO: $moved cells moved, [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)

# REPAIR ON THE RAISED CAPACITANCE

source $::env(ECO_REPAIR_TCL)

# LEAF BUFFERS AFTER THE KIT UPDATE
# The raised wire capacitance and the new routes raise single leaves' clock
# pin slew by up to a third over the frozen level's. A clk_core leaf buffer
# whose pins read over its bound at the slow corner on the extracted routes
# is sized one step up, placed legally with every other cell held, and its
# nets are routed again. On trial F4's ECO level the three worst leaves read
# 0.249 to 0.253 ns at ss and 148.6 to 152.9 ps at tt in sign-off, against
# its 150 ps. Sign-off's extraction read one clkbuf_4 leaf 14% slower than
# this session's (0.251 against 0.219 ns, clock_gate_97_5_leaf_0 in trial
# F8), and no leaf of the other sizes over 12%, so a clkbuf_4 leaf has the
# lower bound (runs/reset-1.rst).
set leaf_eco_slew [dict create sky130_fd_sc_hd__clkbuf_4 0.205 sky130_fd_sc_hd__clkbuf_8 0.235]
source [file join [file dirname [info script]] leaf_sizing.tcl]
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(ECO_RESULTS)/eco_leaf_sizing.spef
read_spef $::env(ECO_RESULTS)/eco_leaf_sizing.spef
set next_size [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]
set resized_leaves {}
foreach inst [$block getInsts] {
  if {![string match clock_*_leaf_* [$inst getName]]} { continue }
  set own [[$inst getMaster] getName]
  if {![dict exists $next_size $own] || [leaf_pin_slew $inst] <= [dict get $leaf_eco_slew $own]} { continue }
  set_leaf_master $inst [[ord::get_db] findMaster [dict get $next_size $own]]
  lappend resized_leaves $inst
  puts "ECO: [$inst getName] sized up from [string map {sky130_fd_sc_hd__ {}} $own] for its clock pin slew"
}

# SLEW MARGIN ON THE SAME EXTRACTION
# The repair on routed wires keeps 10% under the 1.5 ns slew limit on its
# own extraction, but a round that it takes back leaves its slew repairs
# out, and sign-off's extraction read some nets up to 10% slower than this
# session's (xt_split_net13020 at 1.533 ns against 1.395 ns, trial F15 in
# runs/reset-1.rst). Each other driver whose loads read over 1.35 ns at the
# slow corner here takes the next allowed size of its kind until they read
# under it, placed and routed again with the leaves.
proc load_slew_of {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}
set slew_bound 1.35
set slew_sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match clock_* [$inst getName]]} { continue }
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} { continue }
  if {[load_slew_of $inst] <= $slew_bound} { continue }
  set own [$master getName]
  foreach larger {2 4 6 8 12 16} {
    if {$larger <= $size} { continue }
    set next [[ord::get_db] findMaster ${kind}_$larger]
    if {$next eq "NULL" || [lsearch -exact $banned [$next getName]] >= 0} { continue }
    $inst swapMaster $next
    if {[load_slew_of $inst] <= $slew_bound} { break }
  }
  if {[[$inst getMaster] getName] ne $own} {
    lappend resized_leaves $inst
    incr slew_sized
    puts "ECO: [$inst getName] sized up from [string map {sky130_fd_sc_hd__ {}} $own] to [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] for the slew at its loads, [format %.3f [load_slew_of $inst]] ns"
  }
}
puts "ECO: $slew_sized drivers sized up for the slew at their loads"

array set resized {}
foreach inst $resized_leaves { set resized([$inst getName]) 1 }
if {[llength $resized_leaves] > 0} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists resized([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $resized_leaves {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
  detailed_route -output_drc $reports/eco_route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
  incr antenna_rounds
}

# FILL AND RESULTS

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
