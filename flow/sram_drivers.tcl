# SRAM ADDRESS DRIVERS

# The SRAM view limits the slew at each address pin to 0.04 ns, measured from
# 10% to 90%. The cell libraries measure from 20% to 80%, so the driver's own
# edge must stay within 0.030 ns into the pin and its short wire. Only a
# clkinv_16 with a sharp input does that, so each pin has a chain of three
# inverters: inv_16 fed by the register, clkinv_16, and clkinv_16 at the pin.
# The register holds the inverted address, as for a single inverter. A pin
# that the netlist drives through one inverter gets the two stages ahead of it
# here, which keeps the logic. Register, inverters and their nets are closed to
# repair, which would otherwise resize them or buffer the nets.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_masters [list sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_inverter {inst} {
  regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]
}

set chains 0
set stages_added 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  foreach iterm [$memory getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_inverter $driver]} { continue }

    # Inverters from the pin back to the register.
    set inverters {}
    set inst $driver
    while {$inst ne "NULL" && [is_inverter $inst]} {
      set inverters [linsert $inverters 0 $inst]
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    set register $inst
    if {$register eq "NULL" || [[$register getMaster] findMTerm CLK] eq "NULL"} {
      error "SRAM pin [$memory getName]/[[$iterm getMTerm] getName]: its inverters are not fed by a register"
    }

    if {[llength $inverters] == 1} {
      set input [[$driver findITerm A] getNet]
      set name [$driver getName]
      set inverters {}
      foreach stage {1 2} master [lrange $chain_masters 0 1] {
        set cell [odb::dbInst_create $block [$db findMaster $master] "${name}_stage_$stage"]
        set output [odb::dbNet_create $block "${name}_stage_${stage}_net"]
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $output
        lappend inverters $cell
        set input $output
        incr stages_added
      }
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $input
      lappend inverters $driver
    } elseif {[llength $inverters] != 3} {
      error "SRAM pin [$memory getName]/[[$iterm getMTerm] getName]: [llength $inverters] inverters, expected 1 or 3"
    }
    foreach inst $inverters master $chain_masters {
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
      }
    }

    regsub {_[0-9]+$} [[$register getMaster] getName] _4 strongest
    set master [$db findMaster $strongest]
    if {$master ne "NULL"} {
      $register swapMaster $master
    }

    foreach inst [concat [list $register] $inverters] {
      $inst setDoNotTouch 1
      [output_net_of $inst] setDoNotTouch 1
    }
    incr chains
  }
}
puts "SRAM address drivers: $chains chains closed to repair, $stages_added inverters added ahead of the netlist's drivers"

# SRAM TIE CELLS

# The mask pins and the address bits that never change are tied. Each keeps
# the tie cell of its own that the floorplan gave it, closed to repair: a
# buffer behind it would give the pin a slew against the same 0.04 ns limit.
set ties 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match *__conb_* [[$driver getMaster] getName]]} { continue }
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }
}
puts "SRAM tie cells: $ties closed to repair"
