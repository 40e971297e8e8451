# SCAN CHAINS

# Chains are stitched by location after the first global placement: sixteen
# balanced chains over the clk_core flops (scan_in/scan_out 0 to 15) and one
# over the clk_reg flops (16). Each synchronizer's first stage is stitched just
# ahead of its second stage, so no chain ends on it and its output gains no
# other reader.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc flops_of_clock {clock} {
  set names {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [is_scan_flop $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# DOMAINS

array set domain {}
foreach clock {clk_core clk_reg} {
  foreach name [flops_of_clock $clock] {
    if {[info exists domain($name)]} {
      error "Scan: $name is clocked by both clocks"
    }
    set domain($name) $clock
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![info exists domain([$inst getName])]} {
    error "Scan: [$inst getName] has no clock of its own"
  }
}

# SYNCHRONIZERS

# A first stage takes its D from a flop of the other clock, or holds a constant
# while an asynchronous reset clears it, and a second stage flop reads its Q. A flop
# that takes a held word from the other clock feeds logic instead, and is no
# synchronizer. Placement may have put buffers and inverters on these nets, so
# they are traced through.
proc passes_through {inst} {
  regexp {__(buf|clkbuf|inv|clkinv|dlygate[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]
}

proc source_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return PORT }
    set source [driver_of $net]
    if {$source eq "NULL" || ![passes_through $source]} { return $source }
    set net NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return NULL
}

proc flop_reading {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set reader [$iterm getInst]
    if {[is_scan_flop $reader] && [[$iterm getMTerm] getName] eq "D"} { return $reader }
    if {[passes_through $reader]} {
      foreach output [$reader getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [flop_reading [$output getNet]]
          if {$found ne "NULL"} { return $found }
        }
      }
    }
  }
  return NULL
}

proc first_stage {inst domain_name} {
  upvar domain domain
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || $source eq "PORT"} { return 0 }
  set source_name [$source getName]
  if {[info exists domain($source_name)] && $domain($source_name) ne $domain_name} { return 1 }
  if {[string match *__conb_* [[$source getMaster] getName]]} {
    foreach pin {RESET_B SET_B} {
      set control [$inst findITerm $pin]
      if {$control ne "NULL" && [$control getNet] ne "NULL"} { return 1 }
    }
  }
  return 0
}

array set follows {}
foreach name [array names domain] {
  set inst [$block findInst $name]
  if {![first_stage $inst $domain($name)]} { continue }
  set second [flop_reading [[$inst findITerm Q] getNet]]
  if {$second eq "NULL" || $domain([$second getName]) ne $domain($name)} { continue }
  set follows($name) [$second getName]
  puts "Scan: synchronizer $name stitched ahead of [$second getName]"
}

# ORDER

# A unit is a flop, or a synchronizer's stages in order. The clk_core units are
# cut by height into sixteen slabs of equal flop count, chain 0 the lowest.
# Each chain runs east through the lower half of its slab and back west
# through the upper half, so both its ends lie near the west edge, where the
# scan pins are.
set second_stages {}
foreach name [array names follows] {
  lappend second_stages $follows($name)
}

proc unit_of {name} {
  upvar follows follows
  set unit [list $name]
  while {[info exists follows($name)]} {
    set name $follows($name)
    lappend unit $name
  }
  return $unit
}

proc place_of {name} {
  [[ord::get_db_block] findInst $name] getLocation
}

foreach clock {clk_core clk_reg} {
  set units($clock) {}
  foreach name [lsort [array names domain]] {
    if {$domain($name) ne $clock || [lsearch -exact $second_stages $name] >= 0} { continue }
    lassign [place_of $name] x y
    lappend units($clock) [list $y $x [unit_of $name]]
  }
  set units($clock) [lsort -integer -index 0 [lsort -integer -index 1 $units($clock)]]
}

proc there_and_back {units} {
  set half [expr {[llength $units] / 2}]
  set lower [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set flops {}
  foreach entry [concat $lower $upper] {
    lappend flops {*}[lindex $entry 2]
  }
  return $flops
}

# STITCH

# The SRAM address registers and their nets are closed to repair. Stitching
# opens them for the one connection that it makes.
proc connect_open {iterm net} {
  set inst [$iterm getInst]
  set inst_closed [$inst isDoNotTouch]
  set net_closed [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $inst_closed
  $net setDoNotTouch $net_closed
}

proc stitch {flops chain} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set net [port_buffer $input $net "scan_in_${chain}_buffer" "scan_in_${chain}_buffered"]
  foreach name $flops {
    set inst [$block findInst $name]
    connect_open [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}__scan_q"]
      [$inst findITerm Q] connect $net
    }
    # A register that drives an SRAM address inverter sends its scan path
    # through a buffer of its own beside it, so that the long wire to the next
    # flop does not slow the edge at the SRAM pin.
    if {[drives_sram_address $net]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] "${name}__scan_buffer"]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      connect_open [$buffer findITerm A] $net
      set net [odb::dbNet_create $block "${name}__scan_out"]
      [$buffer findITerm X] connect $net
    }
  }

  # The RTL ties scan_out low: its old driver, with the port's buffer, goes
  # once the port is moved. The port gets a buffer of its own at its pin, in
  # the placement region that the pin lies in.
  set old [$output getNet]
  $output disconnect
  set net [port_buffer $output $net "scan_out_${chain}_buffer" "scan_out_${chain}_buffered"]
  $output connect $net
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
}

# A buffer at the port's pin, in the placement region that the pin lies in,
# between the given net and a new one; returns the new net. The scan inputs
# get one too, since sign-off wants a buffer at every port that switches, and
# the hold repair need not put one there.
proc port_buffer {port net name new_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  [$buffer findITerm A] connect $net
  set new [odb::dbNet_create $block $new_name]
  [$buffer findITerm X] connect $new
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $buffer
      }
    }
  }
  return $new
}

proc drives_sram_address {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] isDoNotTouch]} {
        return 1
      }
    }
  }
  return 0
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} { return }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

set chains 16
set total 0
foreach entry $units(clk_core) {
  incr total [llength [lindex $entry 2]]
}
set slab {}
set count 0
set chain 0
foreach entry $units(clk_core) {
  lappend slab $entry
  incr count [llength [lindex $entry 2]]
  if {$count >= ($chain + 1) * $total / double($chains) - 0.5 || $entry eq [lindex $units(clk_core) end]} {
    set flops [there_and_back $slab]
    stitch $flops $chain
    puts "Scan: chain $chain clk_core [llength $flops] flops"
    set slab {}
    incr chain
  }
}
if {$chain != $chains} {
  error "Scan: $chain clk_core chains made instead of $chains"
}
set flops [there_and_back $units(clk_reg)]
stitch $flops 16
puts "Scan: chain 16 clk_reg [llength $flops] flops"
