# RESET SYNCHRONIZERS

# Placement pulls a reset synchronizer toward its clock and its reset port,
# which left one 2 mm from the registers that it resets and its net a chain of
# forty repair buffers. Each synchronizer is moved to the centre of the reset
# pins that it drives, with the test bypass behind it, the gate that combines
# its reset ports and the buffers that placement put between them, and joins
# the placement region that it lands in.
set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The pins behind a net, through the buffers that placement has put on it.
proc reset_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend pins {*}[reset_pins [output_of $inst]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# The multiplexer of the test bypass behind a net, and the buffers on the way
# to it, which placement may have left far from both.
proc bypass_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__mux2_[0-9]+$} $master]} { return [list $inst] }
    if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
      set found [bypass_of [output_of $inst]]
      if {[llength $found] > 0} { return [linsert $found end $inst] }
    }
  }
  return {}
}

# The gate that combines reset ports ahead of a first stage, behind any
# buffers. A port drives the other synchronizers directly.
proc gate_ahead_of {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} { continue }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} { return NULL }
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$source getMaster] getName]]} { return $source }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [gate_ahead_of [$iterm getNet]] }
    }
  }
  return NULL
}

# Every buffer in the tree of a net.
proc buffers_on {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst {*}[buffers_on [output_of $inst]]
    }
  }
  return $buffers
}

proc reset_gate_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [$iterm getNet] ne "NULL"} {
      return [gate_ahead_of [$iterm getNet]]
    }
  }
  return NULL
}

set moved 0
foreach second [$block getInsts] {
  if {![regexp {^(u_[a-z_]+_reset)\.second_stage} [$second getName] -> unit]} { continue }
  set first [$block findInst [string map [list second_stage first_stage] [$second getName]]]

  # The test bypass is the multiplexer behind the second stage, which also
  # drives the scan chain, on its own or through buffers.
  set path [bypass_of [output_of $second]]
  if {[llength $path] == 0} {
    error "Reset synchronizer $unit: no cell behind its second stage"
  }
  set bypass [lindex $path 0]
  set gate [reset_gate_of $first]
  set buffers [buffers_on [output_of $first]]
  if {$gate ne "NULL"} {
    lappend buffers $gate {*}[buffers_on [output_of $gate]]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [reset_pins [output_of $bypass]] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { continue }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach inst [list $first $second {*}$path {*}$buffers] {
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} { continue }
    $inst setLocation $x $y
    if {[$inst getRegion] ne "NULL"} { [$inst getRegion] removeInst $inst }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
        }
      }
    }
  }
  puts [format "Reset synchronizers: %s moved to (%.0f, %.0f), the centre of its %d reset pins, with %d cells around it%s" \
    $unit [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count [expr {[llength $path] - 1 + [llength $buffers]}] \
    [expr {$gate eq "NULL" ? "" : ", its reset gate [$gate getName] among them"}]]
  incr moved
}
if {$moved == 0} {
  error "Reset synchronizers: none found"
}

# CORE RESET VIEW
# The register domain's view of the core reset (u_core_reset_catch and
# u_core_reset_reg_sync) is clocked by clk_reg and read by the register
# block. Left to the placer it sat by the rst_core_n pin, 1.9 mm from the
# register block, and clk_reg's insertion delay at ss rose from about 1.4 to
# 3.84 ns. Its flops and test bypass join u_register_reset, so that the long
# wire is its crossing into the core reset, which the constraints bound to a
# clk_reg period.
set anchor NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_register_reset\.second_stage} [$inst getName]]} { set anchor $inst }
}
if {$anchor eq "NULL"} {
  error "Reset synchronizers: u_register_reset has no second stage"
}
lassign [$anchor getLocation] x y
set view {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core_reset_(catch|reg_sync)\.(first|second)_stage} [$inst getName] -> unit stage]} { continue }
  lappend view $inst
  if {$unit eq "catch" && $stage eq "second"} {
    lappend view {*}[bypass_of [output_of $inst]]
  }
}
if {[llength $view] < 5} {
  error "Reset synchronizers: [llength $view] cells of the core reset view found, 5 expected"
}
foreach inst $view {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} { continue }
  $inst setLocation $x $y
  if {[$inst getRegion] ne "NULL"} { [$inst getRegion] removeInst $inst }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}
puts [format "Reset synchronizers: the core reset view's %d cells moved to u_register_reset at (%.0f, %.0f)" \
  [llength $view] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
