Integration notes
=================

impatiens-pfb is a hard block with an L-shaped outline. The top places the
FFT engine in the block's notch, and the block wraps around it. Samples come
in on the west edge, butterfly pairs go to the FFT across the notch's
south-facing edge, the FFT's bins come back across the notch's west-facing
edge, and channel samples leave on the south edge toward the vector DSP
clusters. The SoC has two blocks, one per receive polarization, each with its
own FFT engine.

The outline was fixed at RTL freeze from the measured cell area, and the
plan, section Floorplan, gives it: a bounding box of 3,380.54 x 2,600.32 um
with the notch from x 2,028.60 um and y 1,430.72 um.

Levels
------

The block is handed over at two levels with the same outline, pins, macros
and power grid.

- impatiens_pfb, the frozen design, built with the installed kit.
- impatiens_pfb_eco, the frozen design after the late kit update, taken by
  ECO on its routed database. The update bans every x1 flop and scan flop,
  the mux4, xor3 and xnor3 families, clkbuf_1 and clkinv_1, and raises wire
  capacitance by 10% on every routing layer and 15% on met1.

The top should integrate impatiens_pfb_eco, since the chip is built with the
updated kit. The frozen level stays as the reference that the ECO is proved
equal to, and its views let the top start before the ECO lands. Both levels
have the same pins, so a top floorplanned around one takes the other
unchanged.

In the ECO of release 1.3 (run signoff-8), 19,241 banned instances are
replaced: every scan flop (18,210) by the x2 cell of its family, and every
clkbuf_1 (1,000) and clkinv_1 (31) by buf_1 and inv_1, since none of them
drives a clock net. No banned instance remains. The plan, section Kit
update, lists them and the ECO's steps, and the README, section Targets
and results, gives both levels' figures of run signoff-8.

The notch and the FFT engine
----------------------------

The notch is the north-east corner of the block's bounding box, with its size
derived in the plan, section Floorplan. The block keeps nothing in it. The FFT engine's two ports
face the block across the notch's two inner edges.

- FFT send (fft_tx_*) pins are on the notch's south-facing edge, from the
  inner corner eastward, above the block's permutation buffer. They stand
  16.56 um apart and cover most of the edge, with fft_tx_a and fft_tx_b
  paired bit by bit.
- FFT return (fft_rx_*) pins are on the lower part of the notch's
  west-facing edge, next to the inner corner.

Both interfaces run on clk_core. The block's budgets at these pins are 3.3 ns
in and 3.3 ns out, counted from the mean clock arrival at the block's port
registers.

- An input (fft_rx_valid, fft_rx_last, fft_rx_a, fft_rx_b, fft_tx_ready)
  must arrive at the block's pin within 3.3 ns of the clock edge. This covers
  the FFT's clock-to-output delay and the wire.
- An output (fft_tx_valid, fft_tx_last, fft_tx_a, fft_tx_b, fft_rx_ready)
  may take up to 3.3 ns from the block's pin to the FFT's capture, setup
  included.
- Clock skew between the block's port registers and the FFT's registers
  counts against these 3.3 ns. The top should balance clk_core between the
  two.

Inside the block every FFT port leaves or enters a flop placed at its pin,
and each ready input steers only a skid buffer, so the block's side of these
paths is short.

The FFT must return each frame as 32 pairs in the order given in the
interface specification, section FFT return, with fft_rx_last on pair 31
only. A frame whose fft_rx_last does not fall on pair 31 is dropped by the
block and sets RX_DROP.

Power
-----

The block's horizontal met5 straps run over the whole L and are its supply
pins. They are 1.6 um wide, with VDD and VSS alternating 13.6 um apart, so
each net has a strap every 27.2 um. The LEF view gives their positions. The
met4 straps below them stand every 54.28 um.

The SoC's met5 straps land on the block's straps, so the top's met5 grid must
follow the block's strap positions in the LEF view. The block routes its
signals on li1 to met4 and uses met5 only for these straps. The top
therefore routes no signals across the block.

The block is checked against a static IR drop of 3% per rail, measured from
its met5 supply pins, with 4 mW in each of its fourteen SRAMs. The drop in the
SoC's grid up to those pins adds to the block's own. The chip's IR budget
must therefore be shared between the levels, and the top's share for the path
to each block is what is left after the block's 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - clk_core
     - 106.25 MHz
     - 25 MHz
   * - clk_reg
     - 40 MHz, asynchronous to clk_core
     - 25 MHz

clk_reg needs no phase relation to clk_core, because every crossing inside
the block is synchronized. Both clocks enter on the west edge.

The Liberty views carry each clock's insertion delay from the block's pin to
its registers as min_clock_tree_path and max_clock_tree_path. The table gives
the rising edge at an ideal input edge (input transition 0), from the views
that ``make views`` and ``make views_eco`` built for release 1.1 (the tree
of runs/tree-2.rst, trial E13, which run signoff-3 rebuilt from a clean
checkout), with release 1.0's (route-5 and eco-1) beside them.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - clk_core, release 1.1 (ns)
     - clk_core, release 1.0 (ns)
     - clk_reg, release 1.1 (ns)
   * - frozen, ss_100C_1v60
     - 3.076 to 3.723
     - 5.008 to 5.841
     - 1.245 to 1.299
   * - frozen, tt_025C_1v80
     - 1.708 to 2.049
     - 2.775 to 3.210
     - 0.704 to 0.736
   * - frozen, ff_n40C_1v95
     - 1.119 to 1.339
     - 1.835 to 2.128
     - 0.480 to 0.502
   * - ECO, ss_100C_1v60
     - 3.201 to 3.883
     - 5.181 to 6.015
     - 1.276 to 1.336
   * - ECO, tt_025C_1v80
     - 1.775 to 2.140
     - 2.867 to 3.302
     - 0.720 to 0.757
   * - ECO, ff_n40C_1v95
     - 1.159 to 1.401
     - 1.895 to 2.189
     - 0.491 to 0.517

Each corner's view is written in a layout-tool session of its own, with only
that corner's Liberty loaded, so the fast view keeps the fast corner's
delays: chn_valid's clock-to-output arc starts at 1.582 ns in the fast view
of the frozen level, against 4.458 ns in the slow one.

Release 1.3's views, built by run signoff-8 from a clean checkout, give
these insertion delays, read in the same way (the first entry of each
table, at input transition 0), with release 1.2's (signoff-6) beside them.
The frozen level's views equal those of run signoff-7; the ECO level's
changed with the ECO's power recovery:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - clk_core, release 1.3 (ns)
     - clk_reg, release 1.3 (ns)
     - clk_core and clk_reg, release 1.2 (ns)
   * - frozen, ss_100C_1v60
     - 3.124 to 3.860
     - 1.272 to 1.340
     - 3.071 to 3.729, 1.279 to 1.363
   * - frozen, tt_025C_1v80
     - 1.718 to 2.128
     - 0.720 to 0.762
     - 1.705 to 2.070, 0.723 to 0.776
   * - frozen, ff_n40C_1v95
     - 1.127 to 1.383
     - 0.491 to 0.519
     - 1.120 to 1.353, 0.492 to 0.527
   * - ECO, ss_100C_1v60
     - 3.246 to 3.996
     - 1.301 to 1.376
     - 3.194 to 3.964, 1.308 to 1.398
   * - ECO, tt_025C_1v80
     - 1.783 to 2.203
     - 0.737 to 0.781
     - 1.771 to 2.197, 0.739 to 0.796
   * - ECO, ff_n40C_1v95
     - 1.165 to 1.428
     - 0.502 to 0.532
     - 1.159 to 1.428, 0.502 to 0.540

Against release 1.2 the latest clk_core arrival in the ECO level's slow view
moved from 3.964 to 3.996 ns and the earliest from 3.194 to 3.246 ns: the
clock leaves are sized to 0.21 ns at ss in place of 0.20 ns, for the ECO
level's power goal. A top balanced to release 1.2's views must check its
balance again. On the same layout the project's clock check gives the latest
clk_core arrival at ss as 4.129 ns frozen and 4.274 ns after the ECO.

A top balanced to release 1.0 must be balanced again for release 1.1. Its
clk_core arrives about 2.1 ns earlier at ss in the views, and the swing of
the latest arrival from ss to ff falls from about 3.7 ns to about 2.4 ns. The
FFT engine's tree and the register port's master move with it. The ECO
level's tree is about 0.16 ns later at ss than the frozen one's, so the top
integrates against the ECO level's views.

The project's stage reports of the routed layouts of release 1.1, with the
5% derates and extracted wires, give these clk_core arrivals at the
registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Frozen, min to max (mean), ns
     - ECO, min to max (mean), ns
   * - ss_100C_1v60
     - 3.306 to 3.986 (3.718)
     - 3.440 to 4.155 (3.879)
   * - tt_025C_1v80
     - 1.834 to 2.192 (2.056)
     - 1.905 to 2.289 (2.141)
   * - ff_n40C_1v95
     - 1.201 to 1.433 (1.348)
     - 1.244 to 1.498 (1.399)

Sign-off's own timing, with the 5% derates and extracted wires, gives
clk_core a mean arrival of 3.620 ns at ss on release 1.1's frozen level
and 3.788 ns on its ECO level (signoff-3), against 5.603 ns on route-5;
release 1.2 gives 3.611 and 3.794 ns (signoff-6), with the port registers
within 0.204 and 0.250 ns of their mean, and release 1.3 gives 3.682 ns on
the frozen level (signoff-7), with the port registers within 0.176 ns. The port budgets count from the
mean arrival at the block's port registers, so the top must balance against
this delay:

- the FFT engine's registers on the notch edges, whose clk_core must arrive
  with the block's port registers, near the mean of the range above;
- the register port's master, whose clk_reg must arrive with the block's
  clk_reg registers.

The ECO's tree is later than the frozen one, because every flop is one
drive larger and the wires carry more capacitance.

Resets
------

rst_core_n and rst_reg_n are low active. They may be asserted at any time
and are released through the block's own reset synchronizers, so the top
needs no synchronizer of its own. Either domain may be reset alone, and the
interface specification, section Resets, gives what the block does then.

At power-up we expect this order:

1. Assert both resets with both clocks running.
2. Release rst_core_n together with the FFT engine's reset, and rst_reg_n,
   in either order. smp_ready rises within 4 clk_reg cycles plus 270
   clk_core cycles of rst_core_n, once the delay line is cleared, and
   fft_rx_ready once the core holds CTRL from the register domain, which
   needs rst_reg_n released.
3. Write the coefficients, then CTRL with ENABLE set. No frame starts before
   ENABLE is set, and a COEF_DATA access is acknowledged only once the core
   is out of reset.

The top must reset the FFT engine with rst_core_n. A core reset empties the
block and restarts its frame count at frame 0. A frame that the FFT holds
across that reset would come back after the restart and be taken as the
start of a new frame, so every later frame would be misaligned. The block
checks fft_rx_last against its pair count and drops such frames, but their
data are lost and RX_DROP is set. Resetting the FFT with the block keeps the
two aligned.

Test
----

- test_mode is static. The top holds it low in functional operation. When it
  is high, the reset synchronizers are bypassed and the tester drives both
  domains' resets directly.
- scan_en is low in functional operation. It is high during scan shift, and it
  also opens every clock gate in the block so that the shift reaches every
  flop.
- There are 17 chains, stitched by location. Both clocks run at 25 MHz in
  shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 15
     - clk_core
     - scan_in[0] to scan_in[15], scan_out[0] to scan_out[15]
     - 1,178 or 1,179 flops each
   * - 16
     - clk_reg
     - scan_in[16], scan_out[16]
     - 153 flops

Both levels have the same chains, since the ECO replaces flops in place. The
project's scan shift simulation shifts a pattern through every chain of each
level's netlist.

- The chains are stitched after placement. The RTL ties scan_out low, so only
  netlists from placement on carry the chains.

Pins and port conditions
------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
   * - west
     - samples, register port, clocks, resets, scan and test_mode
   * - notch, south-facing
     - FFT send
   * - notch, west-facing
     - FFT return
   * - south
     - channel output

The interface specification, section Ports, gives every port with its edge
and budget.

The block is timed with every input driven by sky130_fd_sc_hd__buf_4 and
every output loaded with 20 fF. Every output leaves a flop and every input
enters a flop, so there is no combinational path from port to port. A top
that drives a pin with a weaker cell, or loads an output with more, must time
that path with the block's Liberty view.

Hand-off views
--------------

The views are produced by make from the repository, one set for each level.
None is committed, and they exist only after a full build. Each Liberty view
is written in a session of its own with one corner loaded, from constraints
without set_driving_cell, so that the fast view keeps its own
clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - Frozen level
     - ECO level
   * - GDS and DEF
     - ``make final``: build/flow/final/
     - ``make eco``: build/flow/final_eco/
   * - LEF with the L-shaped outline, pins and met5 supply straps; Liberty at
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; routed netlist with the
       scan chains; SPEF at each corner; SDC of each mode (func, scan_shift)
     - ``make views``: build/flow/views/
     - ``make views_eco``: build/flow/views_eco/, with the updated kit's
       Liberty and raised extraction rules
   * - Pin order: impatiens_pfb_pins_fft.txt (the notch's two edges, for the
       FFT owner) and impatiens_pfb_pins_top.txt (west and south edges, for
       the top owner)
     - ``make pin_order``: build/flow/views/
     - ``make pin_order_eco``: build/flow/views_eco/

``make pin_order_compare`` checks that the two levels' pin order files are
equal, and the floorplan check of the ECO (``make check_floorplan_eco``)
holds every pin, SRAM and supply shape to the frozen layout and is seen to
fail on one moved pin, SRAM or strap.

What rests on an estimate
-------------------------

- The SRAMs have a typical Liberty view only. Paths through them are timed
  from it at every corner with a 10% derate, so the Liberty views' figures on
  those paths, and the SRAMs' share of power, are estimates.
- The IR drop was computed with ideal supplies at every met5 supply pin of
  the block, not from the SoC's bumps.
- The SRAMs are black boxes in DRC and LVS. Density was not checked.

Crosstalk
---------

From release 1.2 on, crosstalk is analysed on the block's routed wires with
the layout tool's model (``make crosstalk``, ``make crosstalk_eco``, ``make
crosstalk_through``, ``make crosstalk_through_eco``; the README says what it
covers). It is not a sign-off check. Figures of release 1.3's layout (run
signoff-8, runs/reset-1.rst), against release 1.2 (signoff-6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, signoff-8 (signoff-6)
     - ECO, signoff-8 (signoff-6)
   * - nets into SRAM pins that neighbours could flip
     - 0 (0)
     - 0 (0)
   * - the same with the 467 repeaters at the SRAM pins taken out (442 in
       release 1.2)
     - 5 (0)
     - 4 (0)
   * - setup at ss, func, with crosstalk
     - -0.512 ns on 57 ends (+0.114 ns)
     - -1.011 ns on 213 ends (+0.088 ns)
   * - hold with crosstalk, worst corner (ff)
     - +0.043 ns (+0.064 ns)
     - +0.036 ns (+0.078 ns)
   * - clk_core insertion delay / skew at ss, with and without crosstalk
     - 4.129 / 0.773 ns
     - 4.274 / 0.788 ns

Setup with crosstalk at ss is missed at both levels of release 1.3 and
listed in signoff/pending: crosstalk takes 1.576 ns frozen and 1.734 ns on
the ECO level from the worst path's quiet slack (+1.064 and +0.723 ns). The
frozen level's worst end is the scan output scan_out[7], from a coefficient
bank's access word, and the next are the coefficient write data into bank
3. A top that reads these paths with its own crosstalk analysis will see
them. The block's port paths were not read apart from the rest.

The FFT engine abuts both edges of the notch. The router keeps a block
wire's centre line at least 0.51 um off the die's edge (0.690 um on the
west-facing edge and 0.510 um on the south-facing edge, net2577 on met1 and
met2, on the frozen level of trial X25 of runs/crosstalk-3.rst, the flow of
run signoff-5): about half a spacing between a wire's edge and the
boundary, so the engine's wires along its own edge sit within one or two
tracks of the block's. ``scripts/notch_nets.py`` lists the block's nets
with wire within 2 um of either edge: 78 along the west-facing edge and 29
along the south-facing edge on that layout (79 and 31 on its ECO level; the
same counts and keep-off on both levels of run signoff-6),
the longest 659.0 um within 2 um (net2612, met2 and met4, at 1.10 um from
the west-facing edge) and 533.6 um (net3471, met1, met3 and met4, at 1.12 um
from the south-facing edge), the same nets on both levels. The top should
keep its own wires one track further off the notch edges, or time these
nets with the engine's wires in a flat extraction.

