Crosstalk 2: cut runs that follow the router's way, without spacing
===================================================================

Trials X11 to X18 of release 1.2's crosstalk repair, after trial X6 of
runs/crosstalk-1.rst left 30 pins over the slew limit and 2 over a
capacitance limit on the frozen level and the ECO level over the power
goal. Each was rebuilt from the clock tree stage of the frozen flow and read
with ``make crosstalk`` (exact extraction, couplings by pairs;
runs/crosstalk-0.rst says how it reads); the power and electrical figures
are sign-off's power and electrical checks alone (``signoff run ... --only
power,electrical``). Placement, the tree's structure, pins, outline, macros
and grid are those of release 1.1. X12 and X14 ran at 6 threads, the others
at 8.

Why X6's pieces were long
-------------------------

A probe of X6's clock tree database (after the cut and legalization) found
754 of 1,723 pieces whose ends lay more than 400 um apart (largest 1,136 um),
and the legalizer's log gave 340,776 um of total and 435 um of largest
displacement for the 1,460 repeaters. A buffer placed by hand in a lane band
went to the corner of the nearest channel: the bands between the SRAM rows
are placement regions of the lanes, and the legalizer keeps every cell
outside a region's group out of them, so the repeaters were pushed into the
channels. On the routed layout, after the spacing, the router took pieces
of 600 um round to 1,950 um of wire (xt_split_net13277: 603 um between its
ends, 1,951.6 um of wire, 363.4 fF on its buf_4, the capacitance miss of
X6), and 97 pieces had over 1,200 um of wire.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (from X6 unless stated)
     - Victims frozen / ECO
     - Setup at ss with crosstalk / plain, frozen
     - Hold with crosstalk at ff, frozen
     - Power frozen / ECO
     - Decision
   * - X11
     - repeaters join the region that holds their point, points on a macro
       moved to its nearest edge, a point at each edge of a macro that the
       straight way crosses, and a repeater at the middle of each piece
       still over 400 um after legalization (four rounds): 1,995
       repeaters; X6's spacing on the 2,129 cut nets
     - not reached
     - not reached
     - not reached
     - not reached
     - rejected: the detailed router stopped at 20,058 violations after the
       spacing (it rested after two starts in a row left as many), and 538 nets broke the antenna rule
   * - X12
     - X11 without the spacing
     - 78 / not read
     - -1.674 / +0.863 ns
     - +0.030 ns
     - 265.86 / 273.57 mW
     - electrical met (sign-off's check: only the pending rows of X6
       failed, for nothing under them); pieces straight over a macro were
       routed round it: 518 pieces with over 800 um of wire. Kept as the
       base
   * - X13
     - X12 with each run that would cross a macro taken through the nearest
       channel (the way along the band to the channel, through it, then
       along the driver's band), the repeaters at even steps along each leg
       and at its corners: 1,933 repeaters (1,615 and 318 by mending); no
       piece over 420 um between its ends, 5 over 600 um of wire
     - 24 / 31
     - +0.542 / +1.226 ns
     - +0.067 ns
     - 263.12 / 270.80 mW
     - kept (commit b4a9aad). The routed repair with crosstalk counted
       ended at +0.242 ns in its own reading (X12: -2.061 ns)
   * - X14
     - X13 with pieces of at most 300 um
     - 15 / not read
     - +0.469 / not read
     - +0.067 ns
     - not read
     - not kept: more repeaters for 9 fewer victims
   * - X15
     - X13 with a repeater 15 um off the macro's edge at each pin, every run
       that reaches over 100 um from its driver cut (2,415 repeaters on 442
       pins), and the routed and ECO repairs' hold margin at 0.01 ns in
       place of 0.05
     - 0 / 0
     - +0.341 / +1.333 ns
     - +0.034 ns (ECO +0.040)
     - 263.67 / 270.81 mW
     - the repeater at the pin leaves the run along the macro's edge as it
       was: with the 427 repeaters beside the pins taken out in a trial
       session (nets rerouted by the repair's round), the count is 7. The
       ECO's repair took both its rounds back; the ECO level had 2 pins
       over the slew limit (1.534 ns at an SRAM address register's D pin)
       and setup with crosstalk -0.109 ns
   * - X16
     - X15 with the leg along the macro's edge at the pin cut in pieces of
       at most 160 um (2,733 repeaters)
     - 0 / not read
     - +0.403 / +1.126 ns
     - -0.044 ns
     - not read
     - the edge cut kept; the hold margin of 0.01 ns not: hold with
       crosstalk at ff read +0.034 ns in X15 and -0.044 ns here, with the
       repair's own reading +0.010 ns in both
   * - X17
     - X16 with the routed and ECO repairs' hold margin back at 0.05 ns
     - see below
     - see below
     - see below
     - see below
     - kept
   * - X18
     - X17 with the leaves sized to a slew of 0.19 ns at ss on the routes
       in place of 0.175 ns (4 threads; 62 leaves from clkbuf_16 to
       clkbuf_8 and 6 from clkbuf_8 to clkbuf_4 on the extracted routes)
     - not read
     - not read
     - not read
     - not read / 270.27 mW
     - rejected: the ECO level's clock pin slew at tt reached 161.87 ps on
       3 pins against the 150 ps limit (sign-off's clocks check), for
       0.78 mW

The victims of X13 (enumerated one by one: the count is taken, the named
net's SRAM pin disconnected, and the count taken again, inside one trial
that is taken back): 20 were the last piece of a cut run, from the repeater
at the channel's corner along the macro's edge to the pin (224 to 417 um of
wire, beside the other data bits of the bus), and 4 were uncut runs of 361
to 436 um from repair inverters or a slot data register. X15 cured both
kinds; X16 cut the run along the edge itself, as R19 asks.

The spacing's end: with the cut runs in the lane bands, twice the spacing
on every cut net no longer routed (X11), and X13 to X17 have no spacing
step. The global router had dropped the rule on 916 of X6's 1,592 nets.

X17 at both levels
------------------

X17 is the state of commit 2d0e704 and later (flow and the tools' repair
settings), built in the working build at 8 threads; the ECO level is the
kit update taken again on its frozen database (``make eco``). The clean
checkout's ``make signoff`` of the same flow is recorded in
runs/release-1.2.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - crosstalk repeaters (buf_4; by the cut / by mending)
     - 2,733 (2,393 / 340) on 442 SRAM pins
     - the same cells
   * - victims, exact extraction
     - 0
     - 0
   * - victims with the 427 repeaters beside the pins taken out in a
       trial session (the runs before them rerouted to the pins by the
       repair's round)
     - 0
     - not run
   * - setup at ss, func: crosstalk / quiet = plain
     - +0.399 / +1.356 ns
     - -0.236 / +1.050 ns, 5 ends
   * - setup at ss, scan_shift: crosstalk / quiet
     - +18.726 / +18.743 ns
     - not copied here
   * - hold at ss, both modes: crosstalk / quiet
     - +0.323 / +0.490 ns
     - +0.318 / +0.477 ns
   * - hold at ff, both modes: crosstalk / quiet
     - +0.013 / +0.088 ns
     - +0.007 / +0.087 ns
   * - crosstalk's share of the worst setup and hold (crosstalk less quiet)
     - -0.956 ns setup at ss, -0.075 ns hold at ff
     - -1.286 ns setup at ss, -0.080 ns hold at ff
   * - clk_core insertion / skew at ss, both readings
     - 3.982 / 0.690 ns
     - 4.229 / 0.785 ns
   * - clk_core insertion at ff, both readings
     - 1.444 ns
     - 1.510 ns
   * - largest clock pin slew at tt (the project's clock check)
     - 129 ps
     - not read
   * - worst clock tree net slew at ss
     - 0.499 ns (clock_branch_6_0_out)
     - 0.548 ns (clock_branch_6_0_out)
   * - nets that neighbours could throw further than sign-off lets pass
     - 1,096
     - 1,155
   * - nets ahead of set or reset pins that could be flipped
     - 6
     - 9
   * - sign-off's electrical check alone
     - passed (the four rows of X6 failed for having nothing under them,
       and were removed)
     - 19 of 19 items passed
   * - power on the workload at tt (sign-off's power check alone)
     - 263.34 mW
     - 271.05 mW, over the 270 mW goal

The routed repair with crosstalk counted took the frozen level from -0.826
to +0.157 ns of setup in its own reading in four rounds, hold at +0.050 ns.
The ECO's repair kept four rounds and ended at -0.591 ns in its own
reading; the analysis reads -0.236 ns on 5 ends.

Cost in power, by class (R18)
-----------------------------

Instance power of the 2,733 repeaters on the ECO level's workload at tt,
from sign-off's power check's instance table, classed by the SRAM pin that
each chain reaches (``flow/repair_power.tcl``, ``scripts/repair_power.py``;
the map now follows chains through clkinv cells that the ECO's repair put
into 10 of them):

.. list-table::
   :header-rows: 1

   * - Class of pin
     - Repeaters
     - Power on the workload
   * - din of delay line banks (slot write data)
     - 1,522
     - 436.6 uW
   * - din of reorder banks
     - 36
     - 40.0 uW
   * - din of coefficient banks
     - 1,052
     - 0.0 uW (no coefficient write in the workload's window)
   * - web of delay line banks
     - 33
     - 11.9 uW
   * - csb of coefficient / delay line / reorder banks
     - 28 / 43 / 2
     - 9.6 / 5.6 / 0.2 uW
   * - web of coefficient / reorder banks
     - 16 / 1
     - 0.0 / 0.1 uW
   * - all
     - 2,733
     - 504.0 uW

By sign-off's figures the kit update adds about 7.1 mW to the frozen level
on its own (X15, whose ECO repair took both rounds back: 263.67 to 270.81
mW), so the ECO level meets the goal only with the frozen level under about
262.9 mW. Release 1.1's frozen level read 261.93 mW. The repeaters take
0.50 mW; the rest of X17's 1.41 mW over release 1.1 was not split by class
(release 1.1's instance table was not kept).

Notch edges
-----------

``scripts/notch_nets.py`` on X17's frozen final DEF: 79 nets have wire
within 2 um of the notch's west-facing edge and 27 within 2 um of its
south-facing edge. The longest run is net3471, 806.3 um of met3 at 1.12 um
from the south-facing edge; the nearest wire centre lines are 0.690 um off
the west-facing edge and 0.510 um off the south-facing edge (net10620, met1
and met2). The ECO level was not read.
