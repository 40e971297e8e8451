Route 3: the layout of the committed flow
=========================================

The layout that the committed flow builds from the RTL of commit 7a2b7b3,
by the make stages at 8 threads. Against route-2 it has wider SRAM side
channels and moved bands, port registers fixed at their pins, a clock hub
in the corridor with 24 taps, buffer trees for the resets and scan_en built
before the clock tree's repair, and larger margins (30% slew, 20%
capacitance) in the repair on the global routes. Sign-off was run on it with
``--only slack,electrical,clocks`` (10 minutes) and with ``--early`` on its
placed DEF. Its DRC, LVS and the other layout checks were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
   * - setup slack at ss (sign-off)
     - +0.758 ns
   * - hold slack at ff (sign-off)
     - +0.090 ns
   * - clock latency and skew at ss
     - 5.97 ns, 0.89 ns
   * - port registers from the mean arrival
     - 0.316 ns
   * - clock pin slew at typical
     - 97 ps
   * - cells, cell area (flow report)
     - 79,368, 1,135,527 um2
   * - utilization of the L-shaped core
     - 58.1%
   * - router violations, antenna violations
     - 0, 0
   * - global-route overflow
     - 591 tracks on 472 edges, 695 when detailed routing started
   * - SRAM address pins, 204 driven
     - 0.0349 to 0.0381 ns (estimate, typical SRAM view)

Sign-off's lines (``--only slack,electrical,clocks``)::

   PASS  slack        45 of 45 items passed
   FAIL  electrical   19 of 21 items passed
           fail pending/slew/*: nothing fails under the pending row: remove the row
           fail pending/capacitance/*: nothing fails under the pending row: remove the row
   PASS  clocks       16 of 16 items passed

The two failures are the pending rows of route-2's electrical items, which
no longer fail, so the rows were removed. The early run ended PARTIAL with
lock, placement, sdc, constrained and exceptions passed.

Global-route overflow trials on this database (the detailed router closed
the overflow with no violation in every case):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Die over 100%
   * - flow as committed
     - 591
     - 0.3%
   * - 100 congestion iterations
     - 591
     - 0.3%
   * - lower adjustments on met2 and met4
     - 154
     - 0.5%
   * - no adjustment on met2 and met4
     - 20
     - 1.5%
   * - soft blockage over the corner
     - 2,769
     - 1.5%

Nearly all of the overflow lies where the corridor east of the SRAM columns
meets the middle band at the notch's corner. Lower adjustments only move it,
because the die then gets fuller than detailed routing can fill. The next
fix is less demand through that corner, which is a floorplan change.

The equivalence job on the filled layout, with registers free, ended with no
answer (exit 2), since the layout copies each clock gate (1,659 copies). The
layout job now pairs registers one to one and allows copied gates, and
proves the layout equal in seconds.
