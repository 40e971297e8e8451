# The flow sources this from its detailed-route hook, inside a procedure, and
# the procedure below shares these names.
global recovery_setup_slack recovery_slew recovery_dont_use recovery_skip_untimed

# POWER RECOVERY ON THE EXTRACTED ROUTES

# Timing repair sizes cells up for paths that the later wires and the clock
# tree then leave with slack to spare. Once the detailed routes are extracted,
# each logic cell or register whose output keeps over recovery_setup_slack of
# setup slack at the slow corner takes the smallest size of its kind that
# keeps that slack at its output, and keeps the slew at its loads within the
# larger of its own slew and recovery_slew. Left alone: the clock tree and
# its gates, cells that drive clock pins, ports or SRAM pins, the crosstalk
# repeaters and the drivers of the runs that they cut, hold cells, and all
# that is closed to repair. Setup slack at an output covers every path
# through the cell; a smaller cell only slows paths, so hold slack does not
# fall.
set recovery_setup_slack 1.0
set recovery_slew 0.4
# The ECO sets these two: cells that the updated kit bans are never chosen,
# and with recovery_skip_untimed at 1 a cell whose output the timer does not
# time (a constant net, whose slew it does not read) is left alone.
set recovery_dont_use {}
set recovery_skip_untimed 0

proc recovery_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc recovery_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc recovery_slack {iterm} {
  set slack [get_property [recovery_pin $iterm] slack_max]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

proc recovery_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [recovery_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# A cell is left alone for its name, its kind or what its output drives.
proc recovery_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  foreach pattern {clock_* clkbuf_* xt_split* hold* input* output* ANTENNA* PHY* TAP*} {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  if {[string match *lclkp* [$master getName]]} { return 0 }
  if {![regexp {_(\d+)$} [$master getName] -> size] || $size <= 1} { return 0 }
  set out [recovery_output $inst]
  if {$out eq "NULL"} { return 0 }
  set net [$out getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [string match xt_split* [$load getName]]} { return 0 }
  }
  return 1
}

# Resizes the cells and returns those that changed.
proc recover_power {stage} {
  set db [ord::get_db]
  set changed {}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![recovery_candidate $inst]} { continue }
    set out [recovery_output $inst]
    if {$::recovery_skip_untimed && [recovery_slack $out] >= 1e8} { continue }
    if {[recovery_slack $out] < $::recovery_setup_slack} { continue }
    set own [$inst getMaster]
    regexp {^(.*)_(\d+)$} [$own getName] -> kind size
    set net [$out getNet]
    set slew_bound [expr {max([recovery_load_slew $net], $::recovery_slew)}]
    foreach smaller {1 2 4 6 8 12} {
      if {$smaller >= $size} { break }
      set master [$db findMaster ${kind}_$smaller]
      if {$master eq "NULL" || [lsearch -exact $::recovery_dont_use [$master getName]] >= 0} { continue }
      $inst swapMaster $master
      if {[recovery_slack $out] >= $::recovery_setup_slack && [recovery_load_slew $net] <= $slew_bound} {
        lappend changed $inst
        dict incr counts "[string map {sky130_fd_sc_hd__ {}} [$own getName]] to [string map {sky130_fd_sc_hd__ {}} [$master getName]]"
        break
      }
      $inst swapMaster $own
    }
  }
  dict for {change count} $counts {
    puts "Power recovery on the $stage: $count cells $change"
  }
  puts "Power recovery on the $stage: [llength $changed] cells resized"
  return $changed
}
