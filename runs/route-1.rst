Route 1: first routed layout and the first sign-off reading
===========================================================

The first layout taken through clock tree, routing, fill and GDS, made by
``make final`` at 8 threads on the RTL as it stood between commits 2e52591
and 8870991 (the lane's 4-bit final add in, the held coefficient access
state not yet). Sign-off's checks were then run on it with ``--only``
(every group but the function checks), which took 38 minutes, most of it
DRC.

What sign-off read
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, clocks, corners, parasitics
     - pass in both modes at every corner (setup +0.130 ns, hold +0.089 ns)
   * - drc, lvs, routing, antenna
     - pass (0 markers, LVS clean with the SRAMs as black boxes)
   * - ir, power, grid, macros, placement, structure, size
     - pass
   * - electrical
     - fail: 334 pins over the slew limit at ss, worst at the inputs of the
       antenna repair's load cells (``antload782/A`` 5.652 ns against
       1.5), 10 over capacitance, and scan_out[16] with no buffer at its
       port
   * - sdc
     - fail: port delays in modes where the specification gives no budget
       (scan ports in func, the functional interfaces in scan_shift)
   * - crossings
     - fail: none listed yet; sign-off drafted the entries

The routed netlist also named the two inverters that the flow adds at each
SRAM address pin like their output nets, so Yosys and Verilator refused it.
The trial ran on a copy with those nets renamed.

Fixes that followed
-------------------

- The flow names the added inverters' nets ``..._stage_N_net``.
- The antenna repair on long nets uses diodes alone, and a repair pass after
  routing buffers the few nets that still miss the slew limit; scan_out[16]
  gets its port buffer.
- The crossings are listed by scheme (two-flop synchronizers, the resets,
  and the held control word, coefficient access and read word as qualified
  data), and the modes without a budget in the specification get the
  functional budgets of the same interface as our own limits.
