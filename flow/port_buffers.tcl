# PORT BUFFERS

# The buffer on each port joins the placement region of the cell behind it
# and moves next to the port's pin. A region keeps out every cell that is not
# its member, so a buffer on a west port would otherwise be placed outside the
# south band, hundreds of microns from its pin and its register.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {__buf_[0-9]+$} [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set other NULL
    foreach term [$buffer getITerms] {
      if {[$term getNet] eq "NULL" || [$term getNet] eq $net || [[$term getMTerm] getSigType] ne "SIGNAL"} { continue }
      foreach far [[$term getNet] getITerms] {
        if {[$far getInst] ne $buffer && [[$far getInst] getRegion] ne "NULL"} { set other [$far getInst] }
      }
    }
    if {$other ne "NULL"} {
      if {[$buffer getRegion] ne "NULL"} { [$buffer getRegion] removeInst $buffer }
      [$other getRegion] addInst $buffer
    }
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    incr moved
  }
}
puts "Port buffers: $moved moved next to their pins"
