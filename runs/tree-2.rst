Tree 2: clock power of release 1.1's clk_core tree
==================================================

Release 1.1's first tree (runs/tree-1.rst, trial 33) met the power goal of
270 mW at the frozen level (269.43 mW) and missed it on the ECO level
(277.06 mW, run signoff-2). tree-2 looks for the missing 7.1 mW in the
tree, which the sign-off power check of signoff-2 put at 48.3 mW of the
frozen level's 269.43 mW, and keeps the structure of the plan (section
Clock trees): root, trunk, ribs, branches, taps, the gate or a matching
buffer, and the leaves.

Where the power goes
--------------------

Of the 269.43 mW, sign-off adds 4.0 mW for each SRAM (56 mW, the
specification's figure) to the SRAMs' own Liberty power (57.6 mW), so 113.6
mW are fixed by the SRAMs and their clock edges. The flops take 55 mW, the
logic and its repair buffers 51 mW, and the clk_core tree 48.3 mW (power
instance table of signoff-2, grouped by instance name). The ECO level adds
7.6 mW: 2.3 mW in the x2 flops and the rest in the raised wire
capacitance.

The tree's nets, read from signoff-2's extracted parasitics at tt:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Pin capacitance (pF)
     - Wire capacitance (pF)
   * - leaves below the gates
     - 1,481
     - 25.6
     - 59.9
   * - leaves below the matching buffers (free registers, SRAMs)
     - 477
     - 9.8
     - 15.2
   * - taps
     - 310
     - 4.1
     - 12.4
   * - branches
     - 79
     - 0.8
     - 8.2
   * - gates' and matching buffers' outputs
     - 1,095
     - 14.1
     - 3.7
   * - ribs, trunk, root, pads
     - 287
     - 1.8
     - 1.9

The leaves were sized on the Liberty tables before any wire was known, to
0.15 ns at ss, and 1,658 of the 1,958 were clkbuf_16, whose internal power is
about 19 uW at tt against 9.7 uW for clkbuf_8. Their clock pin slews at tt
were mostly 60 to 90 ps on the routed layout, against sign-off's 150 ps.
The taps had been formed within three classes of delay, each with its buffer
at its sub-region's centre, so that three tap nets ran from one place to
gates in the same area.

Trials
------

Each trial was routed, taken through the ECO, and measured by sign-off's
power check alone (``signoff run --only power``) at both levels. Skew and
slew are those of the routed stage report at ss (frozen level). Trials E1
to E7 and E9 to E11 ran at 4 or 5 threads, E14 at 6, and E8, E12 and E13
at 8, the thread count of the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power frozen / ECO (mW)
     - Arrivals at ss (ns)
     - Result
   * - trial 33
     - release 1.1's first tree (signoff-2)
     - 269.43 / 277.06
     - 3.311 to 3.828
     - the start
   * - E1
     - leaf buffers sized again on the global routes: the smallest of
       clkbuf_4, clkbuf_8 and their own size whose clock pins stay within
       0.16 ns at ss; 306 leaves changed
     - 267.76 / 275.31
     - 3.310 to 3.827
     - kept; most changed leaves are behind gates, where the slew leaves
       room
   * - E2
     - E1 with the layout tool's power price and slack spending set before
       global placement
     - 267.35 / 274.90
     - 3.289 to 3.825
     - tried again in E12, then dropped; setup slack at ss 0.880 ns against
       1.314 ns, and the gates' registers were not placed closer (600
       copies)
   * - E3
     - E1 with each tap buffer at its own tap's centre
     - 266.56 / 273.88
     - 3.323 to 3.943
     - kept: tap nets 2.65 mW less, branch nets 1.62 mW more
   * - E4
     - E1 with taps formed by place and load alone, not within three
       classes of delay: 188 taps instead of 310
     - 264.26 / 271.55
     - 3.238 to 3.920
     - kept: taps 1.36 mW less, branches 1.60 mW, pads 0.40 mW
   * - E7
     - E3 with two classes
     - 266.07 / 273.38
     - 3.418 to 4.038
     - rejected
   * - E6
     - E3 and E4
     - 263.46 / 270.69
     - 3.282 to 3.942
     - kept
   * - E9
     - E6 with taps of 200 fF
     - 263.55 / 270.73
     - 3.261 to 3.986
     - no gain: the tap span binds, 182 taps
   * - E10
     - E6 with 12 taps in a sub-region
     - not measured
     - 
     - the same tree as E6: the sub-region span binds
   * - E11
     - E6 with taps 600 um and sub-regions 1,000 um across
     - 262.76 / 269.99
     - 3.306 to 3.975
     - rejected: 0.7 mW less, but 4 regions, branch nets of 0.571 ns slew
   * - E8
     - E6, and the leaves sized once more on the extracted detailed routes
       at 0.16 ns, with their nets routed again (35 leaves)
     - 263.34 / 270.56
     - 3.282 to 3.941
     - kept; 0.16 ns at ss proved to stand for 99 ps at tt
   * - E12
     - E8 with E2's setting and leaves sized to 0.175 ns at ss
     - 262.50 / 269.84
     - 3.260 to 3.865
     - rejected: E2's setting now added 0.8 mW of repair buffers and logic
       against E8, so its gain in E2 lies within what another placement
       gives, and it left 0.16 mW to the goal
   * - E13
     - E8 with leaves sized to 0.175 ns at ss (660 leaves changed, 571 on
       the global routes and 89 on the extracted ones)
     - 261.93 / 269.10
     - 3.306 to 3.986
     - the flow as committed (commit 0d57b8e)
   * - E14
     - E13 with E11's spans, at 6 threads
     - 261.26 / 268.41
     - 3.321 to 3.965
     - rejected: 0.7 mW less, but branch nets of 0.578 ns slew, 4 regions,
       and setup slack at ss of 0.483 ns

The threshold of E12 and E13 comes from E8's routed layout. Its leaves'
clock pin slews at ss were 1.56 to 1.71 times those at tt (5th to 95th
percentile, median 1.62, the layout tool's extraction with the kit's max
and nom rules). An estimate on E8's routed layout, not a sign-off run,
resized the leaves in a timing session that read sign-off's extracted
parasitics and workload activity of E8 and summed the instances' power at
tt: leaves sized to 110 ps at tt on the frozen level took 1.75 mW off each
level (383 leaves) and left the ECO level's largest clock pin slew at 135
ps; sized to 115 ps, 2.2 mW and 140 ps. 0.175 ns at ss stands for about
108 ps at tt, and E13's stage reports read 127 ps frozen and 136 ps on the
ECO level at the worst clock pin.

Result
------

Figures of trial E13 from the project's stage reports and clock check on
the routed layouts, extracted with the kit's rules (the ECO level with the
updated kit), and from sign-off's power check, against release 1.1's first
tree (runs/tree-1.rst, trial 33).

.. list-table::
   :header-rows: 1

   * - Figure (clk_core, ss unless stated)
     - Budget
     - Trial 33 frozen / ECO
     - E13 frozen
     - E13 ECO
   * - power on the workload at tt (sign-off's power check)
     - 270 mW (goal)
     - 269.43 / 277.06 mW
     - 261.93 mW
     - 269.10 mW, met
   * - insertion delay
     - 4.0 ns
     - 3.828 / 4.029 ns
     - 3.986 ns
     - 4.155 ns, missed
   * - skew
     - 0.40 ns
     - 0.517 / 0.597 ns
     - 0.680 ns, missed
     - 0.715 ns, missed
   * - tree cells without the 288 gates
     - 2,500
     - 3,441
     - 3,198, missed: 2,541 buffers (1,198 clkbuf_16, 793 clkbuf_8, 430
       clkbuf_4, 120 clkbuf_2), 79 delay cells, 578 gate copies
     - 3,198, missed
   * - stages on a path
     - 8
     - 7 to 8
     - 7 to 8
     - 7 to 8
   * - worst slew on a tree net
     - 0.40 ns
     - 0.432 / 0.488 ns
     - 0.460 ns at clock_branch_6_3_out, missed
     - 0.502 ns at clock_branch_6_3_out, missed
   * - largest clock pin slew at tt (stage report)
     - 150 ps (sign-off)
     - 124 / 133 ps
     - 127 ps
     - 136 ps
   * - setup WNS at ss, hold WNS at ff, func (stage report)
     - 0
     - +1.052 / +0.082, +0.738 / +0.071 ns
     - +1.334 / +0.093 ns
     - +0.921 / +0.075 ns
   * - cell area, utilization of the L-shaped core
     - 52% to 58%
     - 1,012,159 / 1,037,774 um2, 53.3% / 53.6%
     - 1,001,044 um2, 53.1%
     - 1,026,168 um2, 53.5%

What the power cost
-------------------

- Skew. The three classes of delay had kept the registers below a tap
  within a narrow range, so that a tap's pad could make up the rest. Taps
  formed by place mix fast and slow gates, and the leaves that go down in
  size after the balancing arrive up to about 0.1 ns later. Skew rose from
  0.517 to 0.680 ns on the frozen level. Balancing on the routed wires, by
  pads below the taps, was not tried.
- Where the skew lies. ``make clock_arrivals`` and ``make
  clock_arrivals_eco`` read every clk_core register clock pin at ss on the
  routed layouts of the release runs' build (commit 406818a, whose stage
  reports give the same clock figures as E13), with the extracted
  parasitics of the stage reports. The 0.40 ns budget is missed in the
  tails, not across the tree:

  .. list-table::
     :header-rows: 1

     * - Figure (ss)
       - Frozen
       - ECO
     * - arrival, earliest to latest
       - 3.306 to 3.986 ns
       - 3.440 to 4.155 ns
     * - 1st to 99th percentile
       - 3.524 to 3.922 ns (0.398 ns)
       - 3.665 to 4.089 ns (0.424 ns)
     * - pins in the largest 0.40 ns window
       - 18,546 of 18,891 (98.2%)
       - 18,257 (96.6%)
     * - pins earlier than the latest less 0.40 ns
       - 1,771, under 209 of 1,958 leaf drivers and 81 of 188 taps
       - 2,492, under 265 leaf drivers and 87 taps
     * - pins within 0.10 ns of the latest
       - 480
       - 561

  Balancing toward the latest arrival would pad some 200 to 270 leaf
  drivers, each a cell more and its internal power, with 0.90 mW left to the
  ECO level's power goal; pulling in the latest 480 pins means larger cells
  above them. Neither was tried.
- Insertion delay. The smaller leaves add about 0.05 ns at ss to the latest
  path: 3.986 ns frozen, 4.155 ns on the ECO level.
- Tree-net slew. A branch net now reaches its sub-region's taps, not one
  point at its centre: 0.460 ns at ss on the worst one. On the release
  runs' build, five nets of the upper tree exceed 0.40 ns at ss on the
  frozen level (clock_branch_6_3, 6_4, 6_0 and 4_2, clock_rib_1, 0.404 to
  0.460 ns), and the trunk, ribs and branches carry 0.19 to 0.27 pF each on
  a clkbuf_16, the largest clock buffer of the library. An estimate, not a
  flow run: a timing session on that build, with the extracted resistance
  of the 62 trunk, rib and branch nets halved in the parasitics file (as a
  double-width rule would roughly give), read 0.450 ns on the worst net;
  with their capacitance also raised by 30%, 0.534 ns. The slew follows the
  nets' capacitance and the slow slew that each buffer receives from the
  level above, not the wires' resistance, so a wider rule would not meet
  the budget; more upper buffers with shorter nets cost stages and delay
  against the 8-stage and 4.0 ns budgets. The scaling script of that
  estimate is not in the repository, and a wider rule was not tried.
- The leaves behind the gates still carry 60 pF of wire, since a gate's
  registers spread (one permutation entry over 1,180 um). That, not the
  drive of the leaves, is what keeps the tree's power where it is: sign-off's
  clock power is 41.95 mW frozen and 43.91 mW on the ECO level, against
  49.0 and 51.3 mW for trial 33.
