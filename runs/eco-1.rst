ECO 1: the kit update on the frozen routed database
===================================================

eco-1 is the first ECO level, impatiens_pfb_eco, built by ``make eco
THREADS=8`` on the frozen route-5 database (final DEF byte for byte that of
route-5) and judged by the level's whole sign-off run. The flow code is that
of commit 574e289.

Updated kit
-----------

``scripts/kit_update.py`` found 33 banned cells in 27 families in the
installed Liberty, the same at all three corners, and raised the capacitance
of 854 table rows in each RC corner's rules and of the six layers of the
flow's layer RC. ``scripts/check_kit_update.py`` passed on it and rejected
both bad kits: the installed slow-corner rules in place of the raised ones,
and a Liberty with one banned cell allowed.

Replacements
------------

``scripts/count_banned.py`` on the final netlists:

.. list-table::
   :header-rows: 1

   * - Banned family
     - Frozen (route-5)
     - ECO (eco-1)
     - Replaced by
   * - sdfxtp
     - 17,109
     - 0
     - sdfxtp_2
   * - clkbuf (clkbuf_1)
     - 1,905
     - 0
     - clkbuf_2
   * - sedfxtp
     - 599
     - 0
     - sedfxtp_2
   * - sdfrtp
     - 457
     - 0
     - sdfrtp_2
   * - clkinv (clkinv_1)
     - 41
     - 0
     - clkinv_2
   * - sdfstp
     - 40
     - 0
     - sdfstp_2
   * - the other 21 families (mux4, xor3, xnor3 and x1 flops)
     - 0
     - 0
     -
   * - all
     - 20,151
     - 0
     -

Each x2 cell is one site (0.46 um) wider than the x1 cell it replaces.

Legalization
------------

The first trial legalized with every unchanged cell locked, as an ECO
usually does. It left 233 overlaps: the read registers fixed at the SRAM
data pins and the port registers abut, and grown by a site each they had no
room. With only the fixed cells held, the legalizer took 768 of those
registers over 100 um away, up to 343 um, for example::

   343.0 g_delay\[2\].u_bank.sample1\[29\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 1

A read register that far from its pin would lose the half cycle that the
SRAM read path has. The ECO script now places each of the 1,121 replaced
fixed registers on the free site nearest its old place, counting only other
fixed cells as taken, fixes it again, and lets the legalizer move what
stands in its way.

.. list-table::
   :header-rows: 1

   * - Displacement
     - Cells
   * - under 1 um
     - 5,288
   * - 1 to 5 um
     - 2,083
   * - 5 to 20 um
     - 939
   * - 20 to 50 um
     - 12 (farthest 29.2 um, u_reverse.skid_channel[16])
   * - over 50 um
     - 0

The 44,122 nets of replaced or moved cells lost their wires and were routed
again from an incremental global route. The router closed with no violation
in 25 s. The routed repair on the raised slow-corner rules kept one round of
14 repeaters and took back a second round that brought 44 antenna
violations. The ECO step took 2 min 9 s.

Sign-off
--------

The whole run of signoff/impatiens_pfb_eco.toml took 38 minutes. Every
check passed but record, since runs/signoff.csv had no row for the level
yet::

   PASS  frozen       4 of 4 items passed, 383 s
   PASS  slack        45 of 45 items passed, 340 s
   PASS  electrical   19 of 19 items passed, 327 s
   PASS  clocks       16 of 16 items passed, 560 s
   PASS  lvs          10 of 10 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 2288 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for impatiens_pfb_eco: run once with --record, and commit it
   SIGNOFF FAIL impatiens_pfb_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Each corner takes the updated Liberty and the raised rules of its RC corner
("takes the project's own ... as given", sign-off's note). The frozen check
read 0 changes to ports, pins, pin order and outline, and counted 120 cells
added, 0 removed, 20,181 resized, 8,347 moved and 42,851 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-5 (installed kit)
     - eco-1 (updated kit)
   * - setup, func, ss / tt / ff
     - +0.881 / +2.455 / +3.014 ns
     - +0.852 / +2.451 / +3.012 ns
   * - hold, func, ss / tt / ff
     - +0.445 / +0.181 / +0.092 ns
     - +0.426 / +0.157 / +0.062 ns
   * - setup, scan_shift, ss
     - +18.650 ns
     - +18.683 ns
   * - port registers from the mean arrival, clk_core at ss
     - 0.300 ns
     - 0.333 ns (at most 0.5)
   * - clk_core mean arrival and spread at ss
     - 5.783 ns, 0.875 ns
     - 5.808 ns, 0.839 ns
   * - clock pin slew at tt
     - 95 ps
     - 94 ps (at most 150)
   * - worst slew, ss
     - 0.0383 ns at an SRAM address pin
     - 0.03875 ns at g_delay[4] addr1[7] (at most 0.04)
   * - worst capacitance, ss
     - 75.7 fF of 81.5
     - 78.6 fF of 81.5, on load_slew10415/X
   * - IR drop, VDD and VSS
     - 0.048% and 0.056%
     - 0.053% and 0.062%
   * - power on the workload, tt
     - 304.9 mW
     - 312.3 mW
   * - placed cells, cell area
     - 79,096, 1,137,257 um2
     - 79,216, 1,163,226 um2
   * - utilization of the L-shaped core (the project's floorplan check)
     - 55.1%
     - 55.4%
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0

Setup lost 29 ps at ss and hold 30 ps at ff. Hold at ff stays the closest
figure, at 62 ps with an uncertainty of 50 ps already counted. The SRAM
address pins keep 1.25 ps under their limit, and the worst capacitance is
3.6% under its limit.

Own checks
----------

- Equivalence: the ECO's final netlist is EQUIVALENT to the RTL and to the
  frozen final netlist, and the second job rejects the ECO netlist with one
  gate swapped (tools/README.rst, section Equivalence).
- The scan shift simulation passed through all 17 chains of the ECO's final
  netlist.
- The floorplan check passed with the SRAMs, the 158,457 supply shapes and
  the 333 pins equal to the frozen layout's, and rejected the ECO's layout
  with one SRAM, one met4 strap or one pin moved by 2 um.
- The stage gate read setup +0.557 ns at ss and hold +0.066 ns at ff on the
  final database, with placement estimates on the updated kit's layer RC.

The picture of eco-1, drawn from its GDS by ``make layout_picture_eco``, is
images/layout_eco.png. It shows the frozen floorplan unchanged.

Not checked: crosstalk. The routed repair still warns of 164 nets into SRAM
pins that switching neighbours could flip (171 on route-5), and no limit or
sign-off check covers it.
