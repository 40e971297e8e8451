Route 4: RTL freeze and the frozen outline
==========================================

RTL freeze is declared at commit 09b41b9. The RTL is that of commit 7a2b7b3,
unchanged since, and from here on an RTL change needs a reason from a
report, a review or a failing test, recorded in runs/.

At freeze the outline was computed once more, from the measured area of
route-3 rather than from the synthesized area times 1.43. route-3 held
1,135,527 um2 of cells and 65,788 um2 of taps, so at 55% the L-shaped core
must hold (1,201,315 + 2,669,976) / 0.55 = 7.04 mm2. The flow takes that
figure from its floorplan settings and builds a die of 3,380.54 x 2,600.32 um
(bounding box 8,790,486 um2) with the notch from x 2,028.60 um and y
1,430.72 um. The L-shaped core measures 7,046,288 um2 over its rows. The
corridor east of the SRAM columns grows from 146 to 200 um.

route-4 is that layout, built by the make stages at 8 threads from commit
00054f9. Flow figures are at the routed stage with parasitics extracted by
the kit's rules.

First runs on the frozen outline
--------------------------------

The first build on the larger die missed setup by 4.97 ns on the reset
recovery paths of the register block (22 endpoints at ss). The path ran from
the control reset synchronizer through 50 repair buffers out to x = 1,845 um
and back to the test bypass 11 um away::

   Startpoint: u_control_reset.second_stage$_DFF_PN0_
   Endpoint: u_registers.u_access_request_sync.second_stage$_DFF_PP0_
     (recovery check against rising-edge clock clk_core)
     ...  load_slew16881/X (sky130_fd_sc_hd__clkbuf_16)   11.660
     ...  u_registers._0436_/X (sky130_fd_sc_hd__mux2_8)  18.597
                                                -4.191   slack (VIOLATED)

Global placement had put a buffer between the synchronizer and its bypass,
and the gate that combines the two reset ports with two buffers after it,
near the clock hub. The placement hook moved the synchronizer but left those
cells behind, and repair then strung buffers to them. The hook now moves the
bypass path, the reset gate and every buffer in between with the
synchronizer. The second build, with only the bypass path moved, still
missed by 0.620 ns through the reset gate. The third build met timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - setup WNS at ss (flow, extracted)
     - +0.691 ns
     - +0.674 ns
   * - hold WNS at ff (flow, extracted)
     - +0.090 ns
     - +0.093 ns
   * - clk_core insertion delay and skew at ss
     - 6.596 ns, 0.929 ns
     - 6.340 ns, 0.846 ns
   * - clk_reg insertion delay and skew at ss
     - 1.778 ns, 0.198 ns
     - 1.546 ns, 0.093 ns
   * - cells, cell area
     - 79,368, 1,135,527 um2
     - 79,106, 1,139,764 um2
   * - taps
     - 65,788 um2
     - 72,142 um2
   * - utilization of the L-shaped core
     - 58.1%
     - 55.1% routed, 51.5% placed
   * - global-route overflow
     - 591 tracks
     - 359 tracks, 0.5% of the die over 100%
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - SRAM address pin slew, worst
     - 0.0381 ns
     - 0.0383 ns

Global route
------------

Global route leaves 359 tracks of overflow, 225 of them vertical, and
detailed routing closes them with no violation. Most of the vertical
overflow lies in one strip across the corridor, from y = 1,426 to 1,454 um,
between the notch's inner corner and the bottom of the third SRAM row. Every
wire from the fft_rx pins and from the lanes of the upper bands that goes to
the south-east arm crosses that strip, and the arm opens to the east only
below it. The tightest spot is at the first fft_rx pins, (2,014.8, 1,435.2)
to (2,042.4, 1,462.8) um, at 107% of what detailed routing can fill. Lowering
that demand needs a change in where the upper lanes' outputs or the FFT
return path cross into the arm, and it is not made.

Checks
------

The project's own checks on route-4, from the working tree:

- floorplan check: frozen outline 54.9%, 51.5% placed and 55.1% routed, all
  17 scan chains traced in the routed DEF (1,178 to 1,179 flops a core
  chain), 0 failed
- clock check: both trees within budget at ss (clk_core 6.340 ns and
  0.846 ns, clk_reg 1.546 ns and 0.093 ns), 0 failed
- stage gate: slack and router violations against the pending list, 0 failed
- equivalence of the routed and filled layout with the RTL: proved equal
- route-2's ct.1_b markers were an mcon that the router dropped 0.13 um
  from the cell's own contact on the SET_B pin of an sdfstp_1, whose LEF
  leaves that contact out. route-4's GDS has no mcon of another size than
  0.17 x 0.17 um (a KLayout query of the merged mcon layer, which finds the
  route-2 shape). This is a probe, not a DRC run.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 00054f9 with an empty build folder. It rebuilt the level from the RTL
to GDS and the hand-off views, ran every CI check with its bad input, and
then the whole sign-off run, in 43 minutes all told. The sign-off checks
run side by side, and DRC, at 1,907 s (32 minutes), set the run's length.
Its final DEF and netlist are byte for byte those of the working tree's
build. The run ended in SIGNOFF PASS and wrote runs/signoff.csv. The same
command in a clean checkout of commit 8aff462, which adds only the layout
picture, repeated the verdict and every figure of runs/signoff.csv on
another build machine, in 41 minutes. The first run's lines::

   PASS  slack        45 of 45 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  clocks       16 of 16 items passed, 543 s
   PASS  lvs          10 of 10 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1907 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS impatiens_pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-4
   * - setup, func, ss / tt / ff
     - +0.726 / +2.577 / +3.098 ns
   * - hold, func, ss / tt / ff
     - +0.391 / +0.173 / +0.092 ns
   * - setup, scan_shift, ss
     - +18.625 ns
   * - port registers from the mean arrival, clk_core at ss
     - 0.277 ns (at most 0.5)
   * - clock pin slew at tt
     - 96 ps (at most 150)
   * - worst slew, ss
     - 0.0382 ns at an SRAM address pin (at most 0.04)
   * - worst capacitance, ss
     - 101.3 fF on g_coef[0].u_bank.word0[10] (at most 102.5)
   * - IR drop, VDD and VSS
     - 0.039% and 0.036%, grid fed over its met5 pins
   * - power on the workload, tt
     - 306.4 mW (SRAMs from their typical view and the 4 mW allowance)
   * - coverage, lines and branches
     - 100% and 99.6%
   * - mutants, all and control
     - 30 of 30, 18 of 20
   * - DRC, LVS, antenna, routing
     - 0 markers (236 rules), clean, 0 nets, 0 violations

Left unchecked or estimated, as sign-off states: the SRAMs are black boxes
for DRC and LVS, density was not checked, paths through the SRAMs use their
typical view only, and the IR drop has ideal supplies at every met5 pin
rather than the SoC's bumps.

Weak spots for the kit-update ECO: the worst capacitance at ss stands within
1.2% of its limit, and the update raises wire capacitance by 10% to 15%. The
fast-corner hold slack is 92 ps.
