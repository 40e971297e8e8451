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
     - the flow as committed

Result
------

Figures of trial 18 from the project's stage reports and clock check on
the routed layouts, extracted with the kit's rules (the ECO level with the
updated kit), against release 1.0 (tree-0).

.. list-table::
   :header-rows: 1

   * - Figure (clk_core, ss unless stated)
     - Budget
     - Release 1.0 frozen / ECO
     - Trial 18 frozen
     - Trial 18 ECO
   * - insertion delay
     - 4.0 ns
     - 6.211 / 6.396 ns
     - 4.022 ns, missed
     - 4.192 ns, missed
   * - skew
     - 0.40 ns
     - 0.875 / 0.876 ns
     - 0.754 ns, missed
     - 0.780 ns, missed
   * - tree cells without the 288 gates
     - 2,500
     - 7,649
     - 3,004, missed: 2,475 buffers (1,829 clkbuf_16, 275 clkbuf_8, 308
       clkbuf_4, 63 clkbuf_2), 119 delay cells, 410 gate copies
     - 3,004, missed
   * - stages on a path
     - 8
     - 13 to 18
     - 7 to 8
     - 7 to 8
   * - worst slew on a tree net
     - 0.40 ns
     - 0.933 / 0.971 ns
     - 0.442 ns at clock_branch_7_6_out, missed
     - 0.471 ns, missed
   * - largest clock pin slew at tt
     - 150 ps (sign-off)
     - 90 / 93 ps
     - 128 ps
     - 147 ps
   * - setup WNS, func
     - 0
     - +0.880 ns
     - +0.562 ns
     - +0.982 ns
   * - hold WNS, func, ss / tt / ff
     - 0
     - +0.478 / +0.181 / +0.093 ns (route-5 stage report)
     - +0.300 / +0.146 / +0.076 ns
     - +0.275 / +0.118 / +0.065 ns
   * - utilization of the L-shaped core
     - 52% to 58%
     - 55.1% / 55.4%
     - 53.2%
     - 53.5%

Cell area fell from 1,137,257 um2 (route-5) to 1,004,302 um2, so the
routed utilization fell from 55.1% to 53.2%, inside the floorplan check's
band. The outline stays as fixed at 55% because the top is built around it,
and no cell was added to hold the old figure. Global route left 83 tracks
of overflow (140 on route-5), closed by detailed routing with no
violation. The kit-update ECO ran unchanged on the new database: 19,201
banned instances replaced, 1,121 fixed registers placed again, 6,679 cells
moved and 39,043 nets routed again. Setup at ss was 0.56 ns on the frozen
level against 0.88 ns on route-5. The path was not read in this round.

What limits it
--------------

- Skew. The sizing has little authority at light loads: a gate, matching
  buffer or leaf with a small load cannot be slowed below about 0.30 to
  0.35 ns by a smaller cell, while a loaded one takes 0.45 to 0.60 ns. The
  pads at the taps level the taps' means (3.47 to 3.83 ns after two rounds
  on the estimate), and the spread inside a tap (0.10 ns at the median, 0.30
  ns at the 90th percentile) stays. Taps formed from locals of like delay,
  or pads at the gate level, are the next step. Neither fitted in the cell
  budget here.
- Cells. Gated registers are spread, so gates need copies and leaves carry
  long, thin clusters: 410 copies, 1,500 to 1,600 leaves. A permutation
  entry alone takes two gates and four leaves. The plan's estimate of about
  100 copies and 800 leaves assumed compact gated groups.
- Clock pin slew. Sign-off holds every clock pin to 150 ps at tt. The
  flow's estimate at ss reads about 15% below the routed figure, so the
  leaves are sized to 0.15 ns on the table, and that is what sets the leaf
  count.

Not run
-------

The clean-checkout ``make signoff`` and the release runs of release 1.1 were
not run in this round. Release 1.0, commit e294cde, stays the signed-off
release.
