# SRAM ADDRESS DRIVERS

# Each SRAM address pin has its own strong inverter, fed by a register that
# holds the inverted address. The register takes its strongest size, and
# register, inverter and both nets are closed to repair, which would otherwise
# resize them or buffer the nets and lose the sharp edge that the pin's slew
# limit asks for. The cells are fixed beside their pins with the taps.
set block [ord::get_db_block]
set protected 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  foreach iterm [$memory getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} { continue }
    set output [$iterm getNet]
    if {$output eq "NULL"} { continue }
    set inverter NULL
    foreach other [$output getITerms] {
      if {[$other isOutputSignal]} { set inverter [$other getInst] }
    }
    if {$inverter eq "NULL" || ![string match *inv* [[$inverter getMaster] getName]]} { continue }

    set input [[$inverter findITerm A] getNet]
    set register NULL
    foreach other [$input getITerms] {
      if {[$other isOutputSignal]} { set register [$other getInst] }
    }
    if {$register eq "NULL" || [[$register getMaster] findMTerm CLK] eq "NULL"} {
      error "SRAM pin [$memory getName]/[[$iterm getMTerm] getName]: its inverter is not fed by a register"
    }
    regsub {_[0-9]+$} [[$register getMaster] getName] _4 strongest
    set master [[ord::get_db] findMaster $strongest]
    if {$master ne "NULL"} {
      $register swapMaster $master
    }

    foreach object [list $register $inverter $input $output] {
      $object setDoNotTouch 1
    }
    incr protected
  }
}
puts "SRAM address drivers: $protected closed to repair"
