Runs
====

Every run that decided something, in order. Slack is at ss_100C_1v60 for
setup and at the worst corner for hold, in the functional mode. Placement
figures are the flow's own, with wires estimated from placement; routed
figures are sign-off's, from extracted parasitics. Area is the standard-cell
area without taps, fill and the SRAMs. Utilization counts cells, taps and
macros over the L-shaped core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - synthesis-1
     - 2e52591
     - synthesis
     - +0.97 (estimate)
     - 0
     -
     -
     -
     - 686,000
     -
   * - placement-1
     - before 2e52591
     - detailed placement
     - +0.713
     - 0
     - +0.309 (ideal clocks)
     -
     -
     - 891,082
     - 54.2%
   * - route-1
     - between 2e52591 and 8870991
     - routed, GDS, sign-off checks
     - +0.130
     - 0
     - +0.089
     - 909 tracks left by global route, closed by detailed route
     - 0
     - 1,092,802
     - 57.2%
   * - route-2
     - 7a2b7b3
     - routed, GDS, sign-off run
     - +0.500
     - 0
     - +0.067
     - 387 tracks left by global route, closed by detailed route
     - 0
     - 1,095,725
     - 57.5%
   * - route-3
     - 7a2b7b3
     - routed, GDS, sign-off timing checks
     - +0.758
     - 0
     - +0.090
     - 591 tracks left by global route, closed by detailed route
     - 0 (router); DRC not run
     - 1,135,527
     - 58.1%
   * - route-4
     - 7a2b7b3, frozen at 09b41b9
     - routed, GDS, views, whole sign-off run from a clean checkout
     - +0.726
     - 0
     - +0.092
     - 359 tracks left by global route, closed by detailed route
     - 0
     - 1,139,764
     - 55.1%
   * - route-5
     - 7a2b7b3, frozen at 09b41b9
     - routed, GDS, views, whole sign-off run from a clean checkout
     - +0.881
     - 0
     - +0.092
     - 140 tracks left by global route, closed by detailed route
     - 0
     - 1,137,257
     - 55.1%
   * - eco-1 (ECO level)
     - 7a2b7b3, frozen at 09b41b9
     - ECO on route-5 with the updated kit, GDS, whole sign-off run (record
       failed: no row yet)
     - +0.852
     - 0
     - +0.062
     - incremental route of 44,122 nets, closed by detailed route
     - 0
     - 1,163,226
     - 55.4%
   * - signoff-1 (both levels)
     - 7a2b7b3, frozen at 09b41b9; flow of d7f7bd9
     - ``make signoff`` from a clean checkout: both levels to GDS, views,
       CI checks and whole sign-off runs, SIGNOFF PASS for both
     - +0.881 / +0.852
     - 0
     - +0.092 / +0.062
     - as route-5 and eco-1 (the final DEFs are byte for byte theirs)
     - 0
     - 1,137,257 / 1,163,226
     - 55.1% / 55.4%
   * - release-1 (both levels)
     - as signoff-1, at e294cde
     - ``signoff run --release`` on each level, on the build of signoff-1
     - +0.881 / +0.852
     - 0
     - +0.092 / +0.062
     - as signoff-1
     - 0
     - 1,137,257 / 1,163,226
     - 55.1% / 55.4%
   * - tree-1, trial 31 (both levels)
     - 7a2b7b3, frozen at 09b41b9; release 1.1 clk_core tree
     - routed, GDS, ECO on it; project checks, sign-off's slack and clocks
       checks on the ECO level
     - +1.265 / +0.851
     - 0
     - +0.014 / +0.011
     - 76 tracks left by global route, closed by detailed route
     - 0 (router)
     - 1,011,993 / 1,037,296
     - 53.3% / 53.6%
   * - tree-1, trial 33 (both levels)
     - as trial 31, with every scan input buffered at its pin
     - routed, GDS, ECO on it; project checks, sign-off's power check on
       the frozen level
     - +1.052 / +0.738
     - 0
     - +0.082 / +0.071
     - 93 tracks left by global route, closed by detailed route
     - 0 (router)
     - 1,012,159 / 1,037,774
     - 53.3% / 53.6%
   * - signoff-2 (both levels)
     - 7a2b7b3, frozen at 09b41b9; flow of 1c79e41 (release 1.1)
     - ``make signoff`` from a clean checkout: both levels to GDS, views,
       CI checks and whole sign-off runs; SIGNOFF PASS frozen, SIGNOFF OPEN
       ECO (power goal)
     - +1.135 / +0.784
     - 0
     - +0.069 / +0.067
     - as tree-1, trial 33
     - 0
     - 1,012,159 / 1,037,774
     - 53.3% / 53.6%
   * - release-1.1 (frozen level)
     - as signoff-2, at f27d1a0
     - ``signoff run --release`` on the frozen level, on the build of
       signoff-2: SIGNOFF PASS
     - +1.135
     - 0
     - +0.069
     - as signoff-2
     - 0
     - 1,012,159
     - 53.3%
   * - tree-2, trial E13 (both levels)
     - 7a2b7b3, frozen at 09b41b9; flow of 0d57b8e (taps by place and load,
       leaves sized on the routes)
     - routed, GDS, ECO on it; project checks, sign-off's power, slack,
       clocks and electrical checks on both levels
     - +1.334 / +0.921 (stage reports)
     - 0
     - +0.093 / +0.075 (stage reports)
     - 93 tracks left by global route, closed by detailed route
     - 0 (router)
     - 1,001,044 / 1,026,168
     - 53.1% / 53.5%
   * - signoff-3 (both levels)
     - 7a2b7b3, frozen at 09b41b9; flow of 0d57b8e (release 1.1)
     - ``make signoff`` from a clean checkout: both levels to GDS, views,
       CI checks and whole sign-off runs; SIGNOFF PASS at both levels
     - +1.493 / +1.111
     - 0
     - +0.089 / +0.077
     - as tree-2, trial E13
     - 0
     - 1,001,044 / 1,026,168
     - 53.1% / 53.5%
   * - release-1.1 (both levels)
     - as signoff-3, at 406818a
     - a clean clone built by the targets that ``make signoff`` runs ahead
       of sign-off, then ``signoff run --release`` on each level: SIGNOFF
       PASS at both levels
     - +1.493 / +1.111
     - 0
     - +0.089 / +0.077
     - as signoff-3
     - 0
     - 1,001,044 / 1,026,168
     - 53.1% / 53.5%
   * - crosstalk-1 X6 (both levels)
     - 09b41b9 (flow of 461f58a)
     - final database at both levels; crosstalk analysis and sign-off's
       power check; no whole sign-off run in this record
     - +1.052 / +0.395 plain, -1.879 / -2.178 with crosstalk (the layout
       tool's reading at ss)
     - 0 plain
     - +0.070 / +0.090 plain, +0.044 / +0.078 with crosstalk (ff)
     - not recorded
     - 0 router violations
     - 1,014,855 / 1,041,071
     - 53.3% / 53.7%
   * - crosstalk-2 X17 (both levels)
     - 09b41b9 (flow of 2d0e704)
     - final database at both levels; crosstalk analysis and sign-off's
       power and electrical checks alone
     - +1.356 / +1.050 plain, +0.399 / -0.236 with crosstalk (the layout
       tool's reading at ss)
     - 0 plain
     - +0.088 / +0.087 plain, +0.013 / +0.007 with crosstalk (ff, layout
       tool)
     - not recorded
     - 0 router violations
     - as signoff-4
     - as signoff-4
   * - signoff-4
     - 09b41b9 (flow of 9722c3a)
     - clean-checkout ``make signoff``, both levels (runs/release-1.2.rst)
     - +1.345 / +0.986
     - 0
     - +0.090 / +0.078
     - not recorded
     - 0 / 0
     - 1,028,794 / 1,058,069
     - 53.5% / 53.9%
   * - crosstalk-3 X24 (both levels)
     - 09b41b9 (flow of 5e7249f)
     - final database at both levels; crosstalk analysis and sign-off's
       power, clocks, electrical and slack checks alone
     - +1.417 / +0.862; +0.114 / +0.089 with crosstalk (the layout tool's
       reading at ss)
     - 0
     - +0.089 / +0.085; +0.064 / +0.079 with crosstalk (ff, layout tool)
     - not recorded
     - 0 router violations
     - as signoff-5
     - as signoff-5
   * - signoff-5
     - 09b41b9 (flow of 4e213ca)
     - clean-checkout ``make signoff``, both levels, the ECO level finished
       from 39f8dc2 (runs/release-1.2.rst)
     - +1.417 / +0.865; +0.114 / -0.250 with crosstalk (the layout tool's
       reading at ss)
     - 0
     - +0.089 / +0.086; +0.064 / +0.078 with crosstalk (ff, layout tool)
     - not recorded
     - 0 / 0
     - 1,021,392 / 1,047,378
     - 53.4% / 53.8%
   * - crosstalk-4 X27 (ECO level)
     - 09b41b9 (flow of a3f98ef)
     - the ECO level taken again on signoff-5's frozen database; crosstalk
       analysis and sign-off's power and clocks checks alone
     - ECO: +0.853 plain, +0.088 with crosstalk (the layout tool's
       reading at ss); sign-off's slack in signoff-6
     - 0 plain
     - ECO: +0.085 plain, +0.078 with crosstalk (ff, layout tool)
     - not recorded
     - 0 router violations
     - as signoff-6
     - as signoff-6
   * - signoff-6
     - 09b41b9 (flow of 0d22418)
     - clean-checkout ``make signoff``, both levels (runs/release-1.2.rst)
     - +1.417 / +0.861; +0.114 / +0.088 with crosstalk (the layout tool's
       reading at ss)
     - 0
     - +0.089 / +0.086; +0.064 / +0.078 with crosstalk (ff, layout tool)
     - not recorded
     - 0 / 0
     - 1,021,392 / 1,047,456
     - 53.4% / 53.8%
   * - F1 to F10
     - 8c055a0 (F1 ba6263d)
     - layout trials of the reset change, frozen and ECO levels
       (runs/reset-1.rst)
     - see the record
     -
     -
     - not recorded
     -
     -
     -
   * - signoff-7
     - 8c055a0 (flow of 8af8a3b)
     - clean-checkout ``make signoff``, both levels (runs/reset-1.rst)
     - +0.924 / +0.538; -0.512 / -0.981 with crosstalk (the layout
       tool's reading at ss)
     - 0
     - +0.093 / +0.075; +0.043 / +0.036 with crosstalk (ff, layout tool)
     - not recorded
     - 0 / 0
     - 1,018,522 / 1,044,205
     - 53.4% / 53.7%
   * - F11 to F16
     - 8c055a0 (flows of 8af8a3b to 0474b7b)
     - layout trials of the ECO level's power (F11 also frozen)
       (runs/reset-1.rst)
     - see the record
     -
     -
     - not recorded
     -
     -
     -
   * - signoff-8
     - 8c055a0 (flow of 43b19b5)
     - clean-checkout ``make signoff``, both levels (runs/reset-1.rst)
     - +0.924 / +0.774; -0.512 / -1.011 with crosstalk (the layout
       tool's reading at ss)
     - 0
     - +0.093 / +0.077; +0.043 / +0.036 with crosstalk (ff, layout tool)
     - not recorded
     - 0 / 0
     - 1,018,522 / 1,039,013
     - 53.4% / 53.7%

Records:

- synthesis-1.rst, cells by unit and the planned size
- placement-1.rst, the L-shaped die, band regions and the first SRAM address
  slew reading
- route-1.rst, the first routed layout and the first sign-off reading
- route-2.rst, the whole sign-off run on the layout of commit 7a2b7b3
- route-3.rst, the layout of the committed flow, its timing checks and the
  global-route overflow trials
- route-4.rst, RTL freeze, the frozen outline and the whole sign-off run
  from a clean checkout
- route-5.rst, the met4 strap pitch and the FFT send pins, which cut the
  global-route overflow, and the whole sign-off run on that layout
- eco-1.rst, the kit update by ECO on route-5: the banned instances, the
  legalization of the registers fixed at the SRAM pins, and the ECO level's
  whole sign-off run
- release-1.rst, the clean-checkout sign-off of both levels (signoff-1) and
  the release runs of release 1.0
- tree-0.rst, where release 1.0's clk_core tree spends its delay, cells and
  power, the figures that release 1.1 starts from
- tree-1.rst, the trials of release 1.1's clk_core tree, each kept or
  rejected, and the figures of the committed one at both levels
- release-1.1.rst, the clean-checkout sign-offs of release 1.1 (signoff-2
  on the first tree, signoff-3 on the tree of tree-2), the first failed
  attempt, the timing exceptions and the release runs of both levels
- tree-2.rst, where release 1.1's first tree spends its power, the trials
  that brought the ECO level within the power goal, and what they cost in
  skew
- crosstalk-0.rst, release 1.1's layouts read with the layout tool's
  crosstalk model: the victims by pin and bank, the readings with and
  without crosstalk, and the trials taken back on that layout
- crosstalk-1.rst, the trials of release 1.2's crosstalk repair, the ECO
  taken again on the kept one, and the repeaters' power by class
- crosstalk-2.rst, why X6's cut pieces were long, the trials that cut the
  runs along the router's way without spacing, the kept one (X17) at both
  levels, its repeaters' power by class and the leaf sizing trial
- crosstalk-3.rst, where the ECO level's power over release 1.1 went, the
  trials that brought it under the goal (power recovery, leaf sizes, the
  repairs' hold setting) and the kept one (X24) at both levels
- crosstalk-4.rst, the ECO level's last setup path with crosstalk, the
  trials of the ECO's repair settings that closed it (X26, X27), and the
  victim count through the repeaters at the SRAM pins
- release-1.2.rst, the clean-checkout sign-offs of release 1.2 (signoff-4,
  not released, signoff-5 and signoff-6) and its release runs
- reset-1.rst, the two reset faults and their mends, the register listing by
  reset before and after (reset-1-before.txt and reset-1-after.txt, written
  by scripts/reset_domains.py), the bench runs, the layout trials F1 to F16
  and the clean-checkout sign-offs of the reset change (signoff-7, whose
  ECO level failed the power goal, and signoff-8, release 1.3)

The pictures of release 1.3's two levels (signoff-8), drawn
from their GDS, are in images/. Short report excerpts stand in the records themselves.
