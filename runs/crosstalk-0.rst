Crosstalk 0: release 1.1's routed layouts read with the layout tool's crosstalk model
=====================================================================================

This record reads release 1.1 (commit 406818a, the layouts of signoff-3,
rebuilt on this machine for its release runs) before any crosstalk repair.
Nothing was built for it. Each level's final database was read by the
crosstalk analysis that ``make crosstalk`` and ``make crosstalk_eco`` now run
(``tools/crosstalk.tcl``, ``scripts/crosstalk_report.py``), and the frozen
level's by hand in the same tool for the lists below. The analysis fails on
both levels, as it must on a layout with victims and negative slack: this is
the bad input on which the check was seen to fail.

How the readings are made
-------------------------

- One session per corner and mode: slow corner (ss_100C_1v60, max rules) for
  setup and hold, fast corner (ff_n40C_1v95, min rules) for hold, in func and
  scan_shift, with the constraints' uncertainties (0.28 ns setup, 0.05 ns
  hold). The ECO level uses the updated kit's Liberty, rules and layer RC.
- One exact extraction per session, every net priced and couplings kept by
  pairs of nets (about 4.6 million pairs on the frozen level).
- Three readings of the same parasitics: *crosstalk* (the layout tool's
  crosstalk model on), *quiet* (its crosstalk terms off) and *plain* (the
  model off). Both aimed readings keep the plain factor on data (share 1,
  early 1) and leave the model's fitted terms out (R20), so they differ only
  in the crosstalk terms. In every session of both levels the quiet reading
  equals the plain one to the fourth decimal, in worst setup and hold slack,
  total negative slack, failing ends and clock arrivals; the report fails if
  they differ by more than 0.5 ps.
- The victim count is the layout tool's own. Its repair on routed wires,
  given exact extraction, warns how many nets into pins of blocks switching
  neighbours could flip, before it repairs anything. The analysis runs it in
  a trial that is taken back, with setup, hold and design repair left out, so
  the database is read and not changed.

Figures it starts from
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - nets into SRAM pins that neighbours could flip, exact extraction
     - 156 (routed repair's sampled count: 180)
     - 154 (sampled: 172)
   * - setup at ss, func: crosstalk / quiet = plain
     - -6.103 / +1.334 ns, 156 ends fail
     - -6.551 / +0.921 ns, 258 ends fail
   * - setup at ss, scan_shift: crosstalk / quiet
     - +18.766 / +18.845 ns
     - +18.802 / +18.875 ns
   * - hold at ss, func and scan_shift: crosstalk / quiet
     - +0.115 / +0.397 ns
     - +0.150 / +0.414 ns
   * - hold at ff, func and scan_shift: crosstalk / quiet
     - -0.041 / +0.093 ns, 4 ends fail
     - -0.042 / +0.075 ns, 4 ends fail
   * - setup at ff, func: crosstalk / quiet
     - +0.834 / +3.196 ns
     - +0.213 / +3.109 ns
   * - nets that neighbours could throw further than sign-off lets pass
     - 455
     - 430
   * - nets ahead of set or reset pins that neighbours could flip
     - 7 (first u_core_reset_tree_root_out)
     - 10
   * - clk_core insertion / skew at ss over register and SRAM clock pins,
       crosstalk and quiet
     - 3.986 / 0.679 ns in both readings
     - 4.155 / 0.715 ns in both readings
   * - clk_core insertion / skew at ff, both readings
     - 1.433 / 0.231 ns
     - 1.498 / 0.254 ns

The clock arrivals did not move with the crosstalk terms in any session: the
model as used here puts off the late edges of data, not of the clock nets'
arrivals at the pins that the analysis reads.

The worst setup path with and without crosstalk
-----------------------------------------------

Frozen level, ss, func: from ``u_sequencer.coef_write_data[24]`` to
``g_coef[3].u_bank.u_sram.u_macro/din0[24]``. The launch clock path, the
register and its repeater read the same in both readings (clock pin at
3.728 ns, Q at 4.921 ns, ``rebuffer447`` (buf_8) at 5.662 ns). The one net
that moves is ``net447`` from ``rebuffer447`` to the SRAM pins: 5,327 um of
wire, 976 fF, 49% of it coupled. With crosstalk its delay to ``din0[24]`` is
12.762 ns and its slew 6.564 ns; the path arrives at 18.424 ns against
12.321 ns required (-6.103 ns). Quiet, the same path meets by more than
1.334 ns. Only the coupling term moved.

The victims by SRAM pin and bank (frozen level)
-----------------------------------------------

The tool names one victim in its warning. The full list was drawn by asking
it again after taking each named net's SRAM pins off, in one trial that was
then taken back (156 rounds, 11 minutes); each net's couplings are from
``report_net_couplings`` on the exact extraction.

.. list-table::
   :header-rows: 1

   * - Pin kind
     - Nets
     - SRAM pins
     - Length (median)
     - Wire capacitance
     - Coupled share (median)
   * - din0 (write data)
     - 150
     - 234: coefficient banks 0 to 3 (28 pins each), delay banks 0 (32),
       1 (26), 2 (24), 3 (14), 4 (13), 5 (13)
     - 193 to 5,362 um (2,663)
     - 42 to 976 fF
     - 0.44 to 0.88 (0.59)
   * - csb0 (chip select)
     - 2
     - coefficient bank 3, delay bank 5
     - 743 to 2,003 um
     - 157 to 475 fF
     - 0.73 to 0.76
   * - csb1 (read chip select)
     - 3
     - coefficient banks 0 and 3, delay bank 3
     - 1,273 to 1,465 um
     - 253 to 322 fF
     - 0.63 to 0.65
   * - web0 (write enable)
     - 1
     - delay bank 1
     - 2,003 um
     - 403 fF
     - 0.62
   * - addr, wmask
     - 0
     - none
     -
     -
     -

- Drivers: 89 buf_8, 29 inv_8, 14 inv_6, 12 inv_4, 5 buf_6, 4 inv_2 and
  one each of inv_12, clkinv_4 and inv_1: repeaters that the repairs placed
  near the source, so the whole run hangs behind one strong cell.
- Of the 770 SRAM input pins other than clocks, the nets over 3,000 um are
  victims in 144 of 160 cases, those of 1,000 to 3,000 um in 78 of 130, and
  those under 300 um in 1 of 385. Length, not the driver, decides.
- Largest runs: the coefficient write data (``net444``, ``net447``,
  ``net449``: over 5,300 um and 929 to 976 fF each, one buf_8 feeding
  coefficient banks 1 to 3) couple most with their own neighbouring bits
  (25 to 37 fF each) and with the scan enable tree. The chip select of delay
  bank 5 (``net6837``) runs 2,003 um from a buf_8 at (1,899, 1,255) to the
  pin at (134, 1,235), 73% coupled, its largest aggressor another slot net
  (25 fF).
- The address pins have no victim: their drivers stand at the pins.

What the tool reads, and what it assumes of the SRAM's input
------------------------------------------------------------

The SRAM's Liberty has no noise data (``report_lib_cell -noise`` shows empty
noise tables for its pins, and for the kit's cells too). What the tool
assumes of the pin's noise margin is not stated in its help or messages and
was not found. What was seen: its warning names nets into pins of blocks,
whatever their timing (a quiet reading gave the same count); it follows the
exact extraction's coupled share and the run's length; making all 156
drivers buf_16 or inv_16 (trial X1 below) removed only 2 victims, so the
driver's strength counts for little against the resistance of a long run.
It counts a net into a block's pin, so a repeater beside the pin would take
the net off the count while the coupled run before the repeater stays: the
count here is therefore taken on each net that reaches an SRAM pin, and the
repair below cuts the run itself (R19).

Trials on this layout, each taken back
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Victims (exact)
     - Decision
   * - X1
     - drivers of the 156 victims swapped to buf_16 or inv_16
     - 154
     - rejected: the driver is not the cause
   * - X2
     - the 156 victims given twice the spacing on all layers and routed
       again (0 router violations)
     - 80
     - kept as the last step, after the repair on routed wires (R21)
   * - X3
     - the routed repair (3 rounds) with the crosstalk model on
     - 156 (setup -6.29 ns)
     - rejected alone: its round was undone, and it leaves misses of over a
       tenth of the period, which it names out of its reach

Not read: where the victims run against the global route's overflow (the
congestion report of release 1.1 was not compared with the runs of the
victims); crosstalk on the FFT engine's wires along the notch edges, which
are not in this layout.
