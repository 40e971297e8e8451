# SPLIT COUPLED RUNS INTO THE SRAMS

# A net into an SRAM input pin that runs far from its driver couples along
# its run beside the bus wires of the same slot, in the bands and in the
# channels between the macros, and its far end is held only through the
# whole wire. A repeater beside the pin would leave that run and its driver
# as they are. Here each such run is cut into pieces of at most
# XT_SPLIT_SPAN um along the way that the router takes: first along the band
# from the driver to the channel, then up or down the channel to the pin.
# One repeater stands where the run enters the channel on the driver's side,
# the others at even steps along both legs, so that every piece is driven
# from its own near end. Address pins are driven from the registers placed
# at the pins, and wmask is tied, so their nets are short and stay as they
# are; clock pins are left to the clock tree.
#
# split_sram_inputs returns the new repeaters. The caller legalizes them.

proc xt_steps {from to span} {
  # Points from `from` toward `to` (one coordinate), every `span` at most,
  # not including either end.
  set length [expr {abs($to - $from)}]
  set pieces [expr {int(ceil(double($length) / $span))}]
  set points {}
  for {set i 1} {$i < $pieces} {incr i} {
    lappend points [expr {$from + ($to - $from) * double($i) / $pieces}]
  }
  return $points
}

proc split_sram_inputs {span_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set span [expr {$span_um * $dbu}]
  set added {}
  set split_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(din|csb|web)[01]} $pin_name]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} { continue }
      if {[string match *conb* [[[$driver getInst] getMaster] getName]]} { continue }
      lassign [$driver getAvgXY] ok dx dy
      lassign [$iterm getAvgXY] ok px py
      set x_leg [expr {abs($px - $dx)}]
      set y_leg [expr {abs($py - $dy)}]
      if {$x_leg + $y_leg <= $span} { continue }
      # Points from the pin back to the driver: up the channel leg to the
      # corner where the run enters the channel, then along the band.
      set points {}
      foreach y [xt_steps $py $dy $span] { lappend points [list $px $y] }
      if {$x_leg > 0.25 * $span && $y_leg > 0.25 * $span} { lappend points [list $px $dy] }
      foreach x [xt_steps $px $dx $span] { lappend points [list $x $dy] }
      if {$points eq {}} { continue }
      set load_name "[$inst getName]/$pin_name"
      incr split_pins
      set step 0
      foreach point $points {
        lassign $point x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $load_name] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name xt_split -net_name xt_split_net]
        if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
        lappend added $buffer_name
        set load_name "$buffer_name/A"
        incr step
      }
    }
  }
  puts [format "Crosstalk split: %d SRAM input pins, %d repeaters of %s, pieces of at most %.0f um" \
    $split_pins [llength $added] $buffer_cell $span_um]
  return $added
}
