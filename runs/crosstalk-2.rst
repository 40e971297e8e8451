Crosstalk 2: cut runs that follow the router's way, without spacing
===================================================================

Trials X11 to X17 of release 1.2's crosstalk repair, after trial X6 of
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
