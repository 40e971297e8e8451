source [file join [file dirname [info script]] geometry.tcl]

set shape [outline]
set band_spans [bands]

# Pins go in a row from a start point along one edge, each on the nearest track
# of its layer. Shapes reach into the die from the edge.
proc place_pin_row {ports layer start_x start_y step_x step_y} {
  set pitch [expr {$layer eq "met2" ? 0.46 : 0.68}]
  set offset [expr {$layer eq "met2" ? 0.23 : 0.34}]
  set x $start_x
  set y $start_y
  foreach port $ports {
    if {$layer eq "met2"} {
      set track [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
      place_pin -pin_name $port -layer $layer -location [list $track $y] -pin_size {0.14 1.0}
    } else {
      set track [expr {round(($y - $offset) / $pitch) * $pitch + $offset}]
      place_pin -pin_name $port -layer $layer -location [list $x $track] -pin_size {1.0 0.30}
    }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc band_middle {spans index} {
  lassign [lindex $spans $index] y0 y1
  expr {($y0 + $y1) / 2.0}
}

# WEST EDGE

# Register port and samples enter the south band, where the register block and
# the input commutator sit.
set west_x 0.5
set register_pins [concat reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set sample_pins [concat smp_valid [bus smp_data 32] smp_ready]
lassign [lindex $band_spans 0] south_y0 south_y1
# Three met3 tracks apart, so that their registers and buffers at the pins
# have room for the wires between them.
set west_pitch 2.04
place_pin_row [concat $register_pins $sample_pins] met3 $west_x [expr {$south_y0 + 4.0}] 0 $west_pitch

set clock_pins {clk_core rst_core_n clk_reg rst_reg_n scan_en test_mode}
place_pin_row $clock_pins met3 $west_x [expr {[band_middle $band_spans 2] - 2 * 5.44}] 0 5.44

# Each scan chain's pins sit together near the slab of flops that it runs
# through: chain 16 (clk_reg) beside the register port, chains 0 to 15 four to a
# band from the second band up, clear of the clock pins in the middle band.
place_pin_row {scan_in[16] scan_out[16]} met3 $west_x \
  [expr {$south_y0 + 4.0 + ([llength $sample_pins] + [llength $register_pins]) * $west_pitch + 2.72}] 0 2.72
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $band_spans [expr {1 + $chain / 4}]] y0 y1
  set share [lindex {0.12 0.32 0.68 0.88} [expr {$chain % 4}]]
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] met3 $west_x [expr {$y0 + $share * ($y1 - $y0)}] 0 2.72
}

# SOUTH EDGE

# Channel output below the reorder banks in the south-east arm.
set channel_pins [concat chn_valid [bus chn_index 6] [bus chn_data 32] chn_ready]
set arm_middle [expr {([dict get $shape notch_x] + [dict get $shape width]) / 2.0}]
place_pin_row $channel_pins met2 [expr {$arm_middle - [llength $channel_pins] * 4.6 / 2}] 0.5 4.6 0

# NOTCH EDGES

# FFT send on the notch's south-facing edge from the inner corner eastward,
# FFT return on its west-facing edge from the inner corner upward. The send
# pins pair fft_tx_a and fft_tx_b bit by bit, since both read the same bit of
# the buffer, and spread over most of the edge, so that the read muxes do not
# all converge on one stretch of it. The router
# takes the notch for an obstruction, so these pins stand 0.6 um
# inside the notch's edges, where the FFT's wires reach them.
set notch_x [dict get $shape notch_x]
set notch_y [dict get $shape notch_y]
set notch_gap 0.6
set send_pins [list fft_tx_valid fft_tx_last fft_tx_ready]
foreach a_bit [bus fft_tx_a 36] b_bit [bus fft_tx_b 36] {
  lappend send_pins $a_bit $b_bit
}
place_pin_row $send_pins met2 [expr {$notch_x + 20.0}] [expr {$notch_y - 0.5 - $notch_gap}] 16.56 0

set return_pins [concat fft_rx_valid fft_rx_last fft_rx_ready [bus fft_rx_a 32] [bus fft_rx_b 32]]
place_pin_row $return_pins met3 [expr {$notch_x - 0.5 - $notch_gap}] [expr {$notch_y + 20.0}] 0 2.72
