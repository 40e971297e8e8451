Route 5: less global-route overflow on the frozen outline
=========================================================

route-4 signed off, but its global route left 359 tracks of overflow that
detailed routing then had to close. route-5 takes that overflow down to 140
tracks with two layout changes, and keeps the RTL, the outline and the
macros of route-4. It is built by the make stages at 8 threads.

Cause
-----

The congestion report of route-4 put the overflow in four places (tracks
over capacity, summed over the routing cells of each place):

- the corridor at the notch's inner corner, from y = 1,414 to 1,449 um
  across its whole width (92 vertical, 6 horizontal), where every wire from
  the upper lanes and from the fft_rx pins turns into the arm
- the west column (102 vertical, 44 horizontal), mostly at the mouths of the
  channel between the second and third SRAM columns at the first and second
  rows, which carry the slot write data from the south band up to the
  delay-line banks
- the arm (73 horizontal, 1 vertical), in the permutation buffer under the
  FFT send pins from x = 2,100 to 2,600 um, where the lane outputs fan out
  to their entries and the read muxes converge on the pins
- the rest of the corridor (30 vertical, 11 horizontal)

Almost every cell over capacity was over by one or two tracks. In the
corner the cells that a met4 strap crosses had 11 to 13 vertical tracks
and the others 17, so the straps and their via stacks took about a sixth of
the vertical capacity there. The drop on that grid was 0.04%, against a
limit of 3%.

Changes
-------

- The met4 straps stand 54.28 um apart in place of 27.14 um (one VDD and
  one VSS strap in each pitch).
- The FFT send pins pair fft_tx_a and fft_tx_b bit by bit and stand 16.56
  um apart in place of 5.52 um, so they cover 1,242 um of the notch's
  south-facing edge in place of 414 um.

Trials, each built from the floorplan on and read at global route. The
overflow is split by place as above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Corner
     - Rest of the corridor
     - West column, mostly channel mouths
     - Arm, mostly the buffer
     - Die over 100%
   * - route-4
     - 359
     - 98
     - 41
     - 146
     - 74
     - 0.5%
   * - straps at 54.28 um
     - 226
     - 34
     - 27
     - 40
     - 125
     - 0.7%
   * - straps, and a permutation region 420 um tall in place of 300
     - 123
     - 21
     - 13
     - 58
     - 31
     - 0.4%
   * - straps and spread send pins (route-5)
     - 140
     - 30
     - 17
     - 81
     - 12
     - 0.5%
   * - straps and send pins 8.28 um apart, in the inner half of the edge
     - 185
     - 23
     - 40
     - 29
     - 93
     - 0.6%

The taller region spread the buffer's registers over more rows. The buffer
then gained 1,222 cells and its clock tree 1,452 buffers, 3,427 cells and
69,832 um2 in all, and the trial was not kept. Spreading the send pins took
the buffer's overflow from 125 to 12 tracks with no added area. The channel
mouths moved between 29 and 81 tracks from one placement to the next.

The project's floorplan check held every send pin to the inner half of the
edge, which the spread pins leave. Pins 8.28 um apart fit that half, and
the buffer's overflow came back to 93 tracks. The check now holds the first
send pin within 40 um of the inner corner, and the return pins, as before,
to the lower half of their edge. Its bad layout fails both items.

Result
------

Flow figures at the routed stage, with parasitics extracted by the kit's
rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - setup WNS at ss
     - +0.674 ns
     - +0.880 ns
   * - hold WNS at ff
     - +0.093 ns
     - +0.093 ns
   * - clk_core insertion delay and skew at ss
     - 6.340 ns, 0.846 ns
     - 6.211 ns, 0.875 ns
   * - clk_reg insertion delay and skew at ss
     - 1.546 ns, 0.093 ns
     - 1.490 ns, 0.071 ns
   * - cells, cell area
     - 79,106, 1,139,764 um2
     - 79,096, 1,137,257 um2
   * - utilization of the L-shaped core
     - 55.1%
     - 55.1%
   * - global-route overflow
     - 359 tracks (225 vertical)
     - 140 tracks (102 vertical)
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - SRAM address pin slew, worst
     - 0.0383 ns
     - 0.0385 ns

What is left is spread thinly: the tightest spot is now a channel mouth,
(1,255.8, 1,255.8) to (1,283.4, 1,283.4) um, at 107% of what detailed
routing can fill, and 0.5% of the die is above 100%, as in route-4. The
channel mouths carry the slot write data of the delay-line banks, and the
corner carries the upper lanes' outputs and the FFT return. Taking those
below capacity needs a wider channel or corridor, which the frozen outline
and the macro rows do not leave, and it is not attempted.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit afb94a3 with an empty build folder, in 38 minutes. It rebuilt the
level to GDS and its views, ran every CI check with its bad input, and ended
in SIGNOFF PASS. Its final DEF is byte for byte that of the trial build.
runs/signoff.csv now holds its figures::

   PASS  slack        45 of 45 items passed, 269 s
   PASS  electrical   19 of 19 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 431 s
   PASS  ir           2 of 2 items passed, 609 s
   PASS  lvs          10 of 10 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1711 s
   SIGNOFF PASS impatiens_pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-4
     - route-5
   * - setup, func, ss / tt / ff
     - +0.726 / +2.577 / +3.098 ns
     - +0.881 / +2.455 / +3.014 ns
   * - hold, func, ss / tt / ff
     - +0.391 / +0.173 / +0.092 ns
     - +0.445 / +0.181 / +0.092 ns
   * - setup, scan_shift, ss
     - +18.625 ns
     - +18.650 ns
   * - port registers from the mean arrival, clk_core at ss
     - 0.277 ns
     - 0.300 ns (at most 0.5)
   * - clock pin slew at tt
     - 96 ps
     - 95 ps (at most 150)
   * - worst slew, ss
     - 0.0382 ns
     - 0.0383 ns at an SRAM address pin (at most 0.04)
   * - worst capacitance, ss
     - 101.3 fF of 102.5
     - 75.7 fF of 81.5, on load_slew9945/X
   * - IR drop, VDD and VSS
     - 0.039% and 0.036%
     - 0.048% and 0.056%
   * - power on the workload, tt
     - 306.4 mW
     - 304.9 mW
   * - coverage, lines and branches
     - 100% and 99.6%
     - 100% and 99.6%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - DRC, LVS, antenna, routing
     - 0 markers, clean, 0, 0
     - 0 markers (236 rules), clean, 0 nets, 0 violations

With half the straps the drop rose from 0.039% to 0.048% on VDD and from
0.036% to 0.056% on VSS, far under the limit of 3%. The worst capacitance, which stood within 1.2% of its limit on
route-4, now has 7% to spare, which the kit update's 10% to 15% more wire
capacitance will use. Unchecked, as on route-4: the SRAMs are black boxes
for DRC and LVS, density was not checked, paths through the SRAMs use their
typical view, and the IR drop has ideal supplies at every met5 pin.
