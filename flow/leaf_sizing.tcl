# The flow sources this from its global-route and detailed-route hooks,
# inside a procedure, and the procedures below share these names.
global leaf_route_slew leaf_fixed_slew leaf_sizes

# LEAF BUFFERS SIZED ON THE ROUTES

# The tree sizes its leaf buffers on the Liberty tables alone, before any
# wire is known, so most of them keep clkbuf_16. Once the clock nets are
# routed, each leaf buffer of clk_core that drives registers is sized to the
# smallest of clkbuf_4, clkbuf_8 and clkbuf_16 whose clock pins stay within
# its target slew at the slow corner: first on the global routes, where it
# only goes down from its own size, then on the extracted detailed routes,
# where it may also go back up, since a global route can be shorter than
# the wire that the detailed router lays. A leaf buffer that drives an SRAM
# keeps its size.
#
# On this flow's routed layouts a leaf's clock pin slew at the slow corner
# was 1.56 to 1.71 times its slew at the typical one (5th to 95th
# percentile, median 1.62; runs/tree-2.rst), less on long resistive leaf
# nets. The ECO level's raised wire capacitance and its new routes then
# raise single leaves' slew by up to 34%. A target of 0.20 ns at the slow
# corner gave 142.4 ps at most at the typical corner on the ECO level
# against sign-off's 150 ps, and its leaves took 0.64 mW less on the workload
# than trial X17's at 0.175 ns (runs/crosstalk-3.rst, trial X24). At 0.21 ns
# the leaves took 0.45 mW less at the frozen level and 0.38 mW less at the
# ECO level than at 0.20 ns, whose ECO level then stood 0.02 mW under the
# 270 mW goal (runs/reset-1.rst, trials F4 and F6); the ECO sizes up the
# leaves that its raised capacitance takes past its own bound (flow/eco.tcl).
set leaf_route_slew 0.21
# A leaf that clocks a register fixed beside an SRAM pin or a port keeps
# 0.175 ns. Such leaves reach the macros' edges over long resistive nets: at
# 0.19 ns one of them (a clkbuf_8 whose net spans 85 by 278 um) read 0.222 ns
# at the slow corner and 160.5 ps at the typical one on the ECO level, a
# ratio of 1.39 (runs/crosstalk-3.rst, trial X20).
set leaf_fixed_slew 0.175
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

proc leaf_target {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] eq "FIRM"} { return $::leaf_fixed_slew }
  }
  return $::leaf_route_slew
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

# Resizes the leaf buffers and returns those that changed. On the global
# routes a leaf takes the smallest size below its own that meets the slew; on
# the extracted routes it takes the smallest of all three that does, or
# clkbuf_16, so that a size chosen on the global routes that the detailed
# routes no longer allow is taken back. A smaller buffer that reads a lower
# slew than the larger one did means that its wires were lost from the
# timing, and stops the flow.
proc size_leaves {stage {any_size 0}} {
  set changed {}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_*_leaf_* [$inst getName]]} { continue }
    set own [$inst getMaster]
    if {[lsearch $::leaf_sizes [$own getName]] < 0 || [drives_macro $inst]} { continue }
    set own_slew [leaf_pin_slew $inst]
    set target [leaf_target $inst]
    set chosen ""
    set smaller 1
    foreach size $::leaf_sizes {
      if {$size eq [$own getName]} {
        set smaller 0
        if {$own_slew <= $target || !$any_size} { set chosen $own; break }
        continue
      }
      if {!$smaller && !$any_size} { break }
      set_leaf_master $inst [[ord::get_db] findMaster $size]
      set slew [leaf_pin_slew $inst]
      if {$smaller && $slew < $own_slew - 0.001} {
        error "Leaf sizing: [$inst getName] reads $slew ns as $size against $own_slew ns before"
      }
      if {$slew <= $target} {
        set chosen [$inst getMaster]
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [expr {$any_size ? [[ord::get_db] findMaster [lindex $::leaf_sizes end]] : $own}]
    }
    if {[$inst getMaster] ne $chosen} { set_leaf_master $inst $chosen }
    if {$chosen ne $own} { lappend changed $inst }
    dict incr counts "[string map {sky130_fd_sc_hd__ {}} [$own getName]] to [string map {sky130_fd_sc_hd__ {}} [$chosen getName]]"
  }
  dict for {change count} $counts {
    puts "Leaf sizing on the $stage: $count leaf buffers $change"
  }
  return $changed
}
