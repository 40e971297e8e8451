Crosstalk 1: repair trials on the frozen flow and the ECO taken again
=====================================================================

Trials of release 1.2's crosstalk repair, each judged on a routed layout
with the crosstalk analysis of ``make crosstalk`` (exact extraction,
couplings by pairs; runs/crosstalk-0.rst says how it reads). The flow was
rebuilt from the clock tree stage for each; placement, the tree's
structure, pins, outline, macros and grid are those of release 1.1. Trial
X6 is the state of commits 461f58a and later, and the figures of the ECO
level are from the kit update taken again on its frozen database. The power
figures are sign-off's power check alone (``signoff run ... --only
power``). One whole sign-off run was made, on X6's frozen level (below); the
ECO level of X6 had no whole sign-off run.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (cumulative unless stated)
     - Victims
     - Setup at ss, func, crosstalk / plain
     - Hold with crosstalk (worst corner)
     - Decision
   * - release 1.1
     - none
     - 156
     - -6.103 / +1.334 ns
     - -0.041 ns (ff)
     -
   * - X4
     - runs into SRAM din, csb and web pins cut before routing into pieces
       of at most 400 um, one repeater where the run enters the channel on
       the driver's side (``flow/crosstalk_split.tcl``, 1,460 buf_4 on
       359 pins)
     - 79
     - -1.990 / +0.960 ns
     - +0.047 ns (ss; ff not read)
     - kept
   * - X5
     - pieces of at most 300 um (2,056 repeaters on 380 pins), and the
       crosstalk aim set once the tree is built, so that placement-stage
       and global-route repair count crosstalk
     - not reached
     - not reached
     - not reached
     - rejected: the global-route stage's leaf sizing stopped on its guard
       (a smaller leaf read a lower slew, clock_match_140_leaf_1), also
       with the aim's layout parts off; not traced further
   * - X6
     - X4, the routed repair with crosstalk counted (aim on for that repair
       only), then twice the spacing on every net into an SRAM din, csb or
       web pin and every cut piece (1,592 nets), routed again after the
       last repair round (R21)
     - 1
     - -1.879 / +1.052 ns
     - +0.044 ns (ff)
     - kept (commit 461f58a)
   * - X7
     - X6 with the routed repair's area recovery (``-recover``) at a 1.0 ns
       setup margin, before the spacing
     - not read
     - +1.330 plain before recovery
     - not read
     - no effect: the recovery resized 3,631 cells, then took itself back
       (it cost slack); the rest of the run equals X6
   * - X8
     - X7 without the crosstalk aim in the routed repair
     - not read
     - +0.967 plain after the repair
     - not read
     - no effect on power reached: the recovery did not start (slack under
       its margin plus 1% of the period); not carried to the ECO
   * - X9
     - X8 with the recovery's margin at 0.9 ns
     - not read
     - +0.967 plain
     - not read
     - no effect: the recovery did not start
   * - X10
     - X6 with one more routed repair of the slew and capacitance limits
       alone, on plain timing, after the spacing
     - not read
     - +1.053 plain
     - not read
     - no effect: both rounds were taken back for the 10 and 20 antenna
       violations they brought; 33 pins stayed at or over the limits less
       10%. Not kept

The spacing: the global router dropped the rule on 916 of the 1,592 nets
(for congestion, by its warnings) in the frozen flow and on 42 more nets in
the ECO's reroute, so about 676 nets carry twice the spacing. The detailed
router closed with 0 violations and 0 antenna violations after the spacing,
and the diode rounds that follow had nothing to repair.

The spacing through the detailed router's options passed on by the routed
repair (the other way that R21 names) was not tried.

X6 at both levels
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - victims, exact extraction
     - 1 (xt_split_net14411 into web0 of delay bank 4)
     - 1 (the same net)
   * - setup at ss, func: crosstalk / quiet = plain
     - -1.879 / +1.052 ns, 196 ends
     - -2.178 / +0.395 ns, 336 ends
   * - setup at ss, scan_shift: crosstalk / quiet
     - +18.736 / +18.760 ns
     - +18.812 / +18.840 ns
   * - hold at ss, both modes: crosstalk / quiet
     - +0.293 / +0.416 ns
     - +0.378 / +0.439 ns
   * - hold at ff, both modes: crosstalk / quiet
     - +0.044 / +0.070 ns
     - +0.078 / +0.090 ns
   * - setup at ff, func: crosstalk / quiet
     - +2.821 / +3.077 ns
     - +2.638 / +3.061 ns
   * - nets thrown further than sign-off lets pass (the layout tool's warning)
     - 746
     - 718
   * - nets ahead of set or reset pins that could be flipped
     - 9
     - 12
   * - clk_core insertion / skew at ss, both readings
     - 4.102 / 0.780 ns
     - 4.360 / 0.890 ns
   * - clk_core insertion at tt / ff
     - 2.260 / 1.460 ns
     - 2.398 / 1.543 ns
   * - largest clock pin slew at tt
     - 128 ps
     - 142 ps
   * - worst clock tree net slew at ss
     - 0.484 ns (clock_branch_6_3_out)
     - 0.582 ns (clock_branch_4_2_out)
   * - power on the workload at tt (sign-off's power check alone)
     - 264.97 mW (261.93 in release 1.1)
     - 272.44 mW (269.10), over the 270 mW goal
   * - utilization of the L-shaped core, routed
     - 53.3%
     - 53.7%
   * - SRAM address pin slew, worst
     - 0.0390 ns (limit 0.04)
     - not read

Sign-off of X6's frozen level
-----------------------------

``signoff run signoff/impatiens_pfb.toml`` on the build of X6 (not a clean
checkout, no ``--record``): SIGNOFF FAIL, 28 checks passed, electrical and
record failed, frozen, rebuilt, levels and faults not applicable.

::

  FAIL  electrical   15 of 19 items passed, 392 s
          fail slew/func/ss_100C_1v60: 30 pins over; worst xt_split13381/A 1.831 ns (at most 1.5), xt_split13331/A 1.807 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 2 pins over; worst xt_split13382/X 363.4 fF (at most 353.4), u_input.slot_data[240]$_DFF_PP0_/Q 121 fF (at most 115.4)
  FAIL  record       16 of 18 items passed, 0 s
          fail setup_slack_ns: 1.0456, recorded as 1.4926 (within 0.188)
          fail wire_length_um: 7.5274e+06, recorded as 7.0153e+06 (within 1.4e+05)
  figures: ... power_mw=264.97 setup_slack_ns=1.0456 hold_slack_ns=0.089387 ...

The scan_shift mode repeats the same slew and capacitance items. The record
check compares with release 1.1's recorded figures, which a recorded run of
this layout would replace; the wire length grew by 7% with the cut runs and
the spacing. The electrical items are listed in signoff/pending. Slack,
clocks, routing, antenna, DRC, LVS, IR drop, power and the rest passed.

The worst setup paths with crosstalk no longer end at the SRAMs' data pins
alone: coefficient read data into the register block (-1.879 ns, wire
5,665 um), coefficient words into the lanes (-1.187 ns), coefficient write
data into the SRAMs through the cut chain (-1.071 ns), slot data into the
input commutator (114 ends, -1.034 ns). These nets are not SRAM inputs and
were not cut; the routed repair with crosstalk counted took the worst from
-3.906 to -1.715 ns on its own extraction and then ended with the rest out of
its reach.

Cost in power, by class (R18)
-----------------------------

Instance power of the 1,454 crosstalk repeaters left in the ECO level's
final netlist, on the workload at tt, from the instance table of sign-off's
power check (``scripts/repair_power.py`` with ``flow/repair_power.tcl``'s
map of each repeater to the SRAM pin that its chain reaches):

.. list-table::
   :header-rows: 1

   * - Class of pin
     - Repeaters
     - Power on the workload
   * - din of delay line banks (slot write data)
     - 714
     - 336.7 uW
   * - din of coefficient banks
     - 670
     - 0.0 uW (no coefficient write in the workload's window)
   * - din of reorder banks
     - 7
     - 15.6 uW
   * - web of delay line banks
     - 18
     - 11.7 uW
   * - csb of coefficient / delay line banks
     - 11 / 28
     - 4.5 / 3.6 uW
   * - web of coefficient banks
     - 6
     - 0.0 uW
   * - all
     - 1,454
     - 372.2 uW

With the timer's default activity on every net instead of the workload's the
same repeaters read 10.1 mW, most of it the switching of the wire pieces
they drive: an upper estimate that the workload does not approach.

Against release 1.1, by the same instance tables, the ECO level gained
3.34 mW: 1.49 mW in repair buffers and inverters (the repair with
crosstalk counted), 1.07 mW in the clock tree (same cells, more switching on
the branches and leaves), 0.37 mW in the repeaters, and 0.4 mW in flops and
logic. The recovery at its cause (leaf sizes, the routed repair's area
recovery above 1 ns of slack) was tried only as X7 to X9, without effect;
leaf sizes were not changed, since the ECO level's clock pin slew at tt
(142 ps) leaves 8 ps to the 150 ps limit.

Notch edges
-----------

``scripts/notch_nets.py`` on the frozen level's final DEF: 77 nets have wire
within 2 um of the notch's west-facing edge and 24 within 2 um of its
south-facing edge; the longest run is 752.8 um of met1 at 0.85 um from the
south-facing edge (net10783). The nearest wire centre lines are 0.690 um
off the west-facing edge (clock_tap_7_0_0_out, met3) and 0.510 um off the
south-facing edge (net10569, met2): the router keeps a wire's edge about
half a spacing or a little more off the die's edge. The ECO level was not
read.
