Tree 0: where release 1.0's clk_core tree spends its delay, cells and power
===========================================================================

This record reads release 1.0 (commit e294cde, layouts route-5 and eco-1)
before the clk_core tree is rebuilt. Nothing was built for it except the
stage reports of the two routed databases, written again with the clock
check's new tree lines (cells by kind, stages, worst tree net slew).

Figures it starts from
----------------------

Routed layout, parasitics extracted with the kit's rules, slow corner unless
stated. The ECO level uses the updated kit's Liberty and raised rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (route-5)
     - ECO (eco-1)
   * - clk_core sinks
     - 18,891
     - 18,891
   * - insertion delay, latest sink
     - 6.211 ns
     - 6.396 ns
   * - skew, spread of arrivals
     - 0.875 ns
     - 0.876 ns
   * - tree cells, without the 288 original gates
     - 7,649: 5,918 buffers (5,661 clkbuf_16, 257 clkbuf_8) and 1,731 gate
       copies
     - 7,649
   * - stages from the port to a sink
     - 13 to 18
     - 13 to 18
   * - worst slew on a tree net
     - 0.933 ns at clock_tap_1_4_out
     - 0.971 ns
   * - largest clock pin slew at tt
     - 0.090 ns
     - 0.093 ns
   * - power on the workload at tt
     - 304.9 mW
     - 312.3 mW

The sinks are 288 clock gates with 13,680 registers behind them, 5,183
free registers and the 28 SRAM clock pins. The sink-weighted centre lies at
(1,487, 1,137) um, on the SRAM g_delay[4], 630 um west of the corridor.

Where it comes from
-------------------

- Depth. The script built a chain of 4 clkbuf_16 from the pin to a hub in
  the corridor, a branch buffer, a chain of 5 from the branch to each of 24
  taps, then an upper buffer, the gate (or a small buffer and a middle
  buffer for free registers) and a leaf buffer, all clkbuf_16 but the small
  ones. 44 pad buffers levelled the taps. That is 13 stages on a gated path,
  14 on a free one, and up to 2 more with pads. At about 0.44 ns a stage
  with the 5% derate, 13 to 14 stages alone make 6 ns.
- Tap nets. An upper buffer drove up to about 35 middle buffers and gates
  on one clkbuf_16 (580 to 640 fF), so those nets reached 0.93 ns of slew
  and the stage below them took their slow edge. Most of the 0.875 ns of
  skew is between taps whose upper nets differ in load.
- Gate copies. A gate was copied until each copy held one compact group of
  registers (8 middle loads of 20 registers within 200 um). Gated registers
  are not compact: one permutation entry's 36 flops span about 1,180 um
  along x and 50 um along y, because the buffer is laid out bit by bit. So
  the 144 permutation gates alone took most of the 1,731 copies.
- Sizes. Every tree buffer but the 257 small ones was clkbuf_16, whatever
  its load, so about 145,000 um2 of buffers switch every cycle.
- Power. sign-off's per-instance table of the workload at tt (release 1.0,
  frozen level) gives the tree's buffers 73.5 mW and the gates 10.1 mW,
  against 57.6 mW in the SRAMs and 56.0 mW in the flops.

What it means for the new tree
------------------------------

- A path must pass 7 or 8 stages, so the chains go and the tree is a trunk,
  three levels and two local levels.
- A net inside the tree must stay near 0.3 ns of slew, so no buffer may
  drive a tap net of tens of loads.
- The permutation entries need about two gate copies each whatever the
  structure, because their registers spread over 1.2 mm, and the leaf
  buffers must carry long thin clusters.
