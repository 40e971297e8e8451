Tree 1: a shallow clk_core tree for release 1.1
===============================================

tree-0 found release 1.0's clk_core tree 13 to 18 stages deep, with tap
nets of up to 0.93 ns of slew and 7,649 cells. tree-1 replaces it with the
structure of the plan (section Clock trees): a trunk along the middle band,
three tree levels (ribs, branches, taps), the gate or a matching buffer,
and the leaf buffers, 7 stages on every path and 8 where a tap is padded.
flow/clock_tree.tcl builds it from queries on the placed database before
the tree builder, which still builds clk_reg's tree. The RTL, constraints,
outline, pins, macros, grid and the ECO script are those of release 1.0.

Each trial was judged at the clock tree stage on the flow's estimate at ss,
and the promising ones were routed and extracted (about 2 minutes at 8
threads). Tree cells are counted without the 288 gates of the RTL.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latency at ss (ns)
     - Tree cells
     - Worst clock pin slew at tt
     - Result
   * - 1
     - first structure: leaves of 100 fF within 120 um under each gate,
       gate copies within 200 um
     - tap means 2.77 to 3.89 (estimate)
     - 6,302 (1,200 copies, 4,423 leaves)
     - 0.195 ns (estimate)
     - rejected: gated registers are spread (a permutation entry's 36 flops
       span 1,180 um), so leaves held 4 flops each
   * - 2
     - spans of 700 um, leaves of 140 fF
     - 3.20 to 3.95 (estimate)
     - 2,575
     - 0.195 ns (estimate)
     - rejected: 16 rib buffers loaded the spine to 0.49 ns of slew
   * - 3
     - leaves beside their gate, each level sized from the Liberty tables
       toward its slowest delay
     - 3.499 to 4.258 routed
     - 2,291
     - 0.281 ns routed
     - rejected: a leaf reaching one register 1,234 um away and clusters
       across SRAM rows broke the clock pin slew
   * - 4 to 11
     - groups never straddle an SRAM; pads and resizing on the estimate,
       taps balanced in up to three rounds
     - best 3.309 to 3.886 (estimate)
     - 2,320 to 2,405
     - 0.172 ns (estimate)
     - the spread stayed near 0.58 ns; rounds that re-took the latest tap
       as target ran away, so the target is fixed in round 1
   * - 13
     - leaves within 350 um of their buffer, 105 fF and 0.18 ns at ss
     - 3.140 to 3.827 routed
     - 2,588
     - 0.155 ns routed
     - over sign-off's 150 ps
   * - 15
     - leaves of 90 fF and 0.15 ns on the table
     - 3.259 to 3.940 routed
     - 2,947
     - 0.148 ns routed, 0.158 ns on the ECO level
     - the worst clock pins were SRAM clock pins reached from register
       groups
   * - 16
     - leaves of 0.13 ns on the table
     - 3.247 to 3.992 routed
     - 2,953
     - 0.147 ns routed
     - no gain, later tree: not kept
   * - 18
     - trial 15 with a matching buffer and a leaf of its own for each SRAM
       clock pin
     - 3.268 to 4.022 routed
     - 3,004
     - 0.128 ns routed, 0.147 ns on the ECO level
     - sign-off's clocks check passed on the ECO level (16 of 16 items,
       ``signoff run --only clocks``)
   * - 19, 20
     - leaves at their clusters' centres where these lie near the gate
     - 3.256 to 3.991 (estimate)
     - 4,834, then 3,002 when the cheaper layout is taken per group
     - 0.181 ns (estimate)
     - no gain: gated registers are too sparse for compact clusters
   * - 22 to 24
     - the balancing moved after the legalization of the new cells, and one
       round of tap pads
     - 3.147 to 3.752 (estimate)
     - 3,014
     - 0.181 ns (estimate)
     - the estimate now matches the stage report after the tree; a second
       round of pads overshot
   * - 26, 27
     - taps formed within three classes of their gates' expected delay
     - 3.324 to 3.855 routed
     - 3,203
     - 0.130 ns routed, 0.152 ns on the ECO level
     - skew 0.531 ns; over sign-off's 150 ps on the ECO level, on the
       permutation entries' long leaves
   * - 28
     - leaves of 80 fF
     - 4.036 routed (skew 0.706)
     - 3,827
     - 0.143 ns routed
     - worse: gates drove six leaves each, 0.49 ns on a gate's net
   * - 29, 31
     - leaves within 300 um of their buffer
     - 3.348 to 3.917 routed
     - 3,432
     - 0.121 ns routed, 0.134 ns on the ECO level
     - sign-off's slack and clocks checks passed on the ECO level; the
       clean-checkout sign-off then failed the frozen level's electrical
       check on an unbuffered scan input (runs/release-1.1.rst)
   * - 33
     - trial 31 with a buffer at every scan input's pin
     - see below
     - see below
     - see below
     - the flow as committed
   * - 30
     - twice the width and spacing on the nets from the root to the taps
     - 4.231 routed (skew 0.682)
     - 3,430
     - 0.127 ns routed
     - worse: the wider wires added capacitance, 0.514 ns on a rib net

Result
------

Figures of trial 33 from the project's stage reports and clock check on
the routed layouts, extracted with the kit's rules (the ECO level with the
updated kit), against release 1.0 (tree-0).

.. list-table::
   :header-rows: 1

   * - Figure (clk_core, ss unless stated)
     - Budget
     - Release 1.0 frozen / ECO
     - Trial 33 frozen
     - Trial 33 ECO
   * - insertion delay
     - 4.0 ns
     - 6.211 / 6.396 ns
     - 3.828 ns
     - 4.029 ns, missed
   * - skew
     - 0.40 ns
     - 0.875 / 0.876 ns
     - 0.517 ns, missed
     - 0.597 ns, missed
   * - tree cells without the 288 gates
     - 2,500
     - 7,649
     - 3,441, missed: 2,767 buffers (1,813 clkbuf_16, 294 clkbuf_8, 455
       clkbuf_4, 205 clkbuf_2), 96 delay cells, 578 gate copies
     - 3,441, missed
   * - stages on a path
     - 8
     - 13 to 18
     - 7 to 8
     - 7 to 8
   * - worst slew on a tree net
     - 0.40 ns
     - 0.933 / 0.971 ns
     - 0.432 ns at clock_tap_1_9_0_out, missed
     - 0.488 ns at clock_tap_4_3_0_out, missed
   * - largest clock pin slew at tt
     - 150 ps (sign-off)
     - 90 / 93 ps
     - 124 ps
     - 133 ps
   * - setup WNS, func
     - 0
     - +0.880 ns
     - +1.052 ns
     - +0.738 ns
   * - hold WNS, func, ss / tt / ff
     - 0
     - +0.478 / +0.181 / +0.093 ns (route-5 stage report)
     - +0.411 / +0.156 / +0.082 ns
     - +0.376 / +0.139 / +0.071 ns
   * - utilization of the L-shaped core
     - 52% to 58%
     - 55.1% / 55.4%
     - 53.3%
     - 53.6%
   * - power on the workload at tt (sign-off's power check)
     - 270 mW (goal)
     - 304.9 / 312.3 mW
     - 269.43 mW
     - 277.06 mW (signoff-2), missed

Cell area fell from 1,137,257 um2 (route-5) to 1,012,159 um2, so the
routed utilization fell from 55.1% to 53.3%, inside the floorplan check's
band. The outline stays as fixed at 55% because the top is built around it,
and no cell was added to hold the old figure. Global route left 93 tracks
of overflow (140 on route-5), closed by detailed routing with no
violation. The kit-update ECO ran unchanged on the new database: 19,493
banned instances replaced, 1,121 fixed registers placed again, 6,772 cells
moved and 39,461 nets routed again.

The scan ports and the hold repair
----------------------------------

In release 1.0 the worst functional setup path at ss ran from scan_in[3]
into the first flop of chain 3 through 1.8 ns of hold cells, because the
6 ns tree stood against the scan ports' 0 ns minimum input delay. The flow's
hold repair then inserted 1,245 buffers after the tree and 183 more on the
routed wires. With the new tree (trial 33) it inserts 339 and 103. The
worst setup path at ss now runs from a coefficient bank's access word into
the register block (g_coef[2].u_bank.access_word[8] to
u_registers.access_read_data[8], +1.052 ns). In trial 31 the scan inputs
were the closest hold paths at ff (scan_in[10] at +0.014 ns), and one of
them, scan_in[12], had no hold cell and so no buffer at its pin. Trial 33
buffers every scan input at its pin, and its closest hold path at ff lies
in the permutation buffer's shift from entry 56 to entry 40 (+0.082 ns).

What limits it
--------------

- Skew. On the estimate at ss the balanced tree spreads 0.40 ns (3.315 to
  3.716 ns), and routed 0.569 ns (trial 31; 0.517 ns in trial 33). Read
  with the extracted parasitics of trial 27, the spread inside a tap is small (a register lies within 0.07
  ns of its tap's mean for 98% of them), and the taps' means spread 0.36
  ns: the long nets above the taps route longer than placement estimates
  them. A balancing pass on the routed wires, resizing tap buffers and pads
  with the nets routed again, is the next step, and was not tried.
- Insertion delay. Every level is sized toward its slowest cell and every
  tap is padded up to the latest one, so the insertion delay is that of the
  slowest chain (about 0.45 to 0.6 ns a stage). The ECO adds 5%, 4.123 ns
  against 3.917 ns.
- Cells. Gated registers are spread, so gates need copies and leaves carry
  long, thin clusters: 578 copies and about 2,000 leaves in trials 31 and
  33. A permutation
  entry alone takes two gates and four leaves. The plan's estimate of about
  100 copies and 800 leaves assumed compact gated groups.
- Power. Sign-off's per-instance table of the frozen level gives the tree
  48.6 mW: 26.3 mW in the leaf buffers (23.6 mW in 1,661 clkbuf_16), 9.0
  mW in the tap buffers, 5.2 mW above them, 4.0 mW in the gates, 2.6 mW in
  the matching buffers and 1.7 mW in the pads. Release 1.0's tree took 83.6
  mW (trial 31). The ECO adds 7.4 mW, as it did in release 1.0, and left
  trial 31 6.8 mW over the goal. Leaves of clkbuf_8 where the routed slew leaves room
  (about 600 leaves at 70 ps or less at tt) would save a few mW; trial 32
  (compact leaves sized to 0.20 ns on the table) raised the worst clock pin
  slew to 136 ps frozen and was not kept.
- Clock pin slew. Sign-off holds every clock pin to 150 ps at tt. The
  flow's estimate at ss reads about 15% below the routed figure, so the
  leaves are sized to 0.15 ns on the table, and that is what sets the leaf
  count.

Not run
-------

The clean-checkout ``make signoff`` and the release runs of release 1.1 were
not run in this round. Release 1.0, commit e294cde, stays the signed-off
release.
