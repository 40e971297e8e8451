# The flow sources this from its global-route and detailed-route hooks,
# inside a procedure, and the procedures below share these names.
global leaf_route_slew leaf_sizes

# LEAF BUFFERS SIZED ON THE ROUTES

# The tree sizes its leaf buffers on the Liberty tables alone, before any
# wire is known, so most of them keep clkbuf_16. Once the clock nets are
# routed, each leaf buffer of clk_core that drives registers takes the
# smallest of clkbuf_4, clkbuf_8 and its own size whose clock pins stay
# within leaf_route_slew at the slow corner: first on the global routes,
# then on the extracted detailed routes, where the wires are known. A leaf
# buffer that drives an SRAM keeps its size.
#
# On this flow's routed layouts a leaf's clock pin slew at the slow corner
# was 1.56 to 1.71 times its slew at the typical one (5th to 95th
# percentile, median 1.62; runs/tree-2.rst), so 0.175 ns at the slow corner
# stands for about 108 ps at the typical corner, and 112 ps at most, against
# the 150 ps that sign-off allows. The ECO level's raised wire capacitance
# and its new routes then raise single leaves' slew by up to 34%.
set leaf_route_slew 0.175
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc leaf_pin_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc drives_macro {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc set_leaf_master {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

# Resizes the leaf buffers and returns those that changed. A smaller buffer
# that reads a lower slew than the larger one did means that its wires were
# lost from the timing, and stops the flow.
proc size_leaves {stage} {
  set changed {}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_*_leaf_* [$inst getName]]} { continue }
    set own [$inst getMaster]
    if {[lsearch $::leaf_sizes [$own getName]] < 0 || [drives_macro $inst]} { continue }
    set own_slew [leaf_pin_slew $inst]
    foreach size $::leaf_sizes {
      if {$size eq [$own getName]} { break }
      set_leaf_master $inst [[ord::get_db] findMaster $size]
      set slew [leaf_pin_slew $inst]
      if {$slew < $own_slew - 0.001} {
        error "Leaf sizing: [$inst getName] reads $slew ns as $size against $own_slew ns before"
      }
      if {$slew <= $::leaf_route_slew} {
        lappend changed $inst
        break
      }
      set_leaf_master $inst $own
    }
    dict incr counts "[string map {sky130_fd_sc_hd__ {}} [$own getName]] to [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]"
  }
  dict for {change count} $counts {
    puts "Leaf sizing on the $stage: $count leaf buffers $change"
  }
  return $changed
}
