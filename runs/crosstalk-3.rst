Crosstalk 3: the repair's power on the ECO level
=================================================

Trials X19 to X24 of release 1.2, after trial X17 of runs/crosstalk-2.rst
met every crosstalk target but left the ECO level at 271.05 mW on the
workload against the 270 mW goal. Each trial was rebuilt from the routing
stages of the frozen flow at 8 threads, the ECO level taken again on it
(``make eco``), and read with sign-off's power and clocks checks alone
(``signoff run ... --only power,clocks``). Placement, the clock tree's
structure, the crosstalk repeaters, pins, outline, macros and grid are
those of X17.

X17 rebuilt
-----------

On a new 15-core machine, ``make eco`` at 8 threads from an empty build
folder gave X17's figures to the last digit: 263.34 mW frozen and 271.05 mW
on the ECO level.

Where the ECO level's 1.95 mW over release 1.1 went (R18)
----------------------------------------------------------

Release 1.1 (commit 406818a) was rebuilt in its own clone in the same way and
read 261.93 and 269.10 mW, signoff-3's figures. Sign-off's instance power
tables of both builds, summed by the instances' name prefixes (the prefix
names the step that made the cell):

.. list-table::
   :header-rows: 1

   * - Cells
     - Frozen: release 1.1 to X17
     - ECO: release 1.1 to X17
   * - slew and capacitance buffers (load_slew)
     - 974 to 1,047 cells, +0.558 mW
     - 1,004 to 1,055 cells, +0.572 mW
   * - crosstalk repeaters (xt_split)
     - 0 to 2,733 cells, +0.470 mW
     - 0 to 2,733 cells, +0.504 mW
   * - hold cells (hold)
     - 1,372 to 2,051 cells, +0.121 mW
     - 1,527 to 2,595 cells, +0.374 mW
   * - timing repair buffers (rebuffer)
     - 7,039 to 7,045 cells, +0.108 mW
     - 7,039 to 7,125 cells, +0.168 mW
   * - leaves of matching buffers (clock_match_*_leaf)
     - +0.081 mW
     - +0.170 mW
   * - all instances with Liberty power
     - 205.93 to 207.34 mW, +1.41 mW
     - 213.10 to 215.05 mW, +1.95 mW

The slew buffers sit on the pieces between the repeaters; the hold cells
grow most on the ECO level, whose repair with crosstalk counted padded ends
that already met the margin (X21 below).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (from X17 unless stated)
     - Power frozen / ECO
     - ECO clock pin slew at tt (limit 150 ps)
     - Decision
   * - X19
     - power recovery on the extracted routes, ahead of the routed repair
       (``flow/power_recovery.tcl``): each logic cell or register whose
       output keeps over 1 ns of setup slack at ss takes the smallest size
       of its kind that keeps it there and keeps its loads' slew within
       its own or 0.4 ns; the clock tree and gates, cells that drive clock
       pins, ports or SRAM pins, the crosstalk repeaters and the drivers of
       the runs they cut are left alone. 462 cells resized, 183 of them
       buf_2 to buf_1
     - 263.30 / 270.89 mW
     - not read
     - kept: 0.16 mW on the ECO level. The resized cells are mostly on quiet
       paths; the layout tool's own recovery had not started in X7 to X9,
       since it needs the whole design over the margin
   * - X20
     - X19 with the leaves sized to 0.19 ns at ss, and on the extracted
       routes free to go back up to clkbuf_16 (X17 and X18 could only go
       down there, so a leaf made smaller on the shorter global routes
       stayed small: 96 went back up here)
     - not read / 269.82 mW
     - 160.49 ps on the 5 pins of clock_match_97_leaf_1 (clkbuf_8, 0.190
       ns at ss frozen, 0.222 ns at ss on the ECO level); next 138.7 ps
     - not kept: the leaf clocks four registers fixed beside an SRAM's
       address pins over a net of 85 by 278 um, whose slow-corner slew is
       only 1.39 times its typical one
   * - X21
     - X20 with 0.175 ns for each leaf that clocks a register fixed beside
       an SRAM pin or a port
     - not read / 270.88 mW
     - 141.95 ps
     - not kept: the frozen level's routed repair put in 775 hold buffers
       (50 in X20) for 68 ends that missed its hold margin, and the ECO's
       477 more; hold cells 2,761 against X20's 1,580 on the ECO level
   * - X22
     - X21 with 0.20 ns for the other leaves
     - not read / 270.37 mW
     - not read
     - 756 and 636 hold buffers in the two repairs
   * - X23
     - X21 with the routed and ECO repairs' hold repair padding only the
       ends that miss the margin (the setting is named in tools/)
     - not read / 270.43 mW
     - 141.95 ps
     - 46 and 198 hold buffers
   * - X24
     - X22 with X23's hold setting
     - 262.51 / 269.89 mW
     - 142.41 ps
     - kept (commits b53b428 and 5e7249f): 38 and 179 hold buffers; the
       first clean-checkout run of it failed sign-off's antenna check on
       the frozen level (clock_branch_6_0_out, met3 ratio 562.29 against
       400 at clock_tap_6_0_2_pad/A), since the flow gives no diode to a
       net closed to repair
   * - X25
     - X24 with the clock tree's nets opened for the antenna diodes alone
       (one diode, on clock_branch_6_0_out)
     - 262.51 / 269.90 mW
     - 142.92 ps
     - kept (commit 4e213ca); antenna checks of both levels passed; its
       ECO level reads -0.250 ns of setup with crosstalk on 1 end, where
       X24 read +0.089 ns (below)

X25 at both levels (run signoff-5)
----------------------------------

X25 is the flow of commit 4e213ca. The figures below are run signoff-5's,
the clean-checkout ``make signoff`` of runs/release-1.2.rst, which rebuilt
the frozen level to the same database as the trial build (equal sha1 of
6_final.odb and of the final DEF for X24, the flow before the antenna
step's change): sign-off's checks, the project's clock check and ``make
crosstalk`` and ``make crosstalk_eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - power on the workload at tt (goal at most 270 mW)
     - 262.51 mW (41.45 mW of clock)
     - 269.90 mW (trial build, sign-off's power check alone; the run's
       figure is in runs/release-1.2.rst)
   * - largest clock pin slew at tt (sign-off, limit 150 ps)
     - 126.59 ps
     - 142.92 ps (trial build)
   * - victims into SRAM pins, exact extraction
     - 0
     - 0
   * - setup at ss, func, with crosstalk / quiet = plain
     - +0.114 / +1.355 ns
     - -0.250 ns on 1 end / +0.852 ns, missed and listed in signoff/pending
   * - setup at ss, scan_shift, with crosstalk / quiet
     - +18.719 / +18.736 ns
     - +18.707 / +18.728 ns
   * - hold at ss, both modes, with crosstalk / quiet
     - +0.422 / +0.487 ns
     - +0.459 / +0.483 ns
   * - hold at ff, both modes, with crosstalk / quiet
     - +0.064 / +0.089 ns
     - +0.078 / +0.085 ns
   * - crosstalk's share of the worst setup at ss and hold at ff
     - -1.241 / -0.025 ns
     - -1.102 / -0.007 ns
   * - clk_core insertion / skew at ss, both readings
     - 3.991 / 0.691 ns (project's check: 0.690 ns)
     - 4.232 / 0.801 ns
   * - clk_core insertion / skew at ff, both readings
     - 1.447 / 0.244 ns
     - 1.506 / 0.262 ns
   * - worst clock tree net slew at ss (project's check)
     - 0.499 ns, clock_branch_6_0_out
     - 0.551 ns, clock_branch_6_0_out
   * - nets ahead of set or reset pins that could be flipped
     - 12
     - 19
   * - leaves on the extracted routes (X24, the same in X25)
     - 754 clkbuf_16 kept and 99 back up from clkbuf_8; 71 clkbuf_16 to
       clkbuf_8; 25 clkbuf_4 to clkbuf_8; 6 clkbuf_8 to clkbuf_4
     - the same cells

The ECO level's setup with crosstalk: X24 read +0.089 ns, its ECO repair
having kept four rounds to +0.048 ns in its own reading; X25 differs from
X24 on the frozen level by one diode and the reroute of one clock branch
net, and its ECO level reads -0.250 ns on one end (quiet +0.852 ns). The
ECO's repair with crosstalk counted closes the last path or not by the few
nets that it happens to reroute; no repair setting was tried against this
end, for lack of time in the session, and the miss is listed. On the frozen
level the recovery took crosstalk's share of the worst setup from -0.956 to
-1.241 ns; the routed repair ended at -0.171 ns in its own reading, where
the analysis reads +0.114 ns.

Cost by class on X24's ECO level against X17 (sign-off's instance power):
leaves of matching buffers -0.466 mW, hold cells -0.337 mW (2,595 to 1,554),
leaves behind clock gates -0.173 mW, matching buffers -0.063 mW, timing
repair and slew buffers -0.097 mW. The repeaters by class of SRAM pin
(``flow/repair_power.tcl`` and ``scripts/repair_power.py`` with sign-off's
table):

.. list-table::
   :header-rows: 1

   * - Class of pin
     - Repeaters
     - Power on the workload
   * - din of delay line banks (slot write data)
     - 1,522
     - 439.1 uW
   * - din of reorder banks
     - 36
     - 39.9 uW
   * - din of coefficient banks
     - 1,052
     - 0.0 uW (no coefficient write in the workload's window)
   * - web of delay line banks
     - 33
     - 12.0 uW
   * - csb of coefficient / delay line / reorder banks
     - 28 / 43 / 2
     - 9.5 / 5.6 / 0.2 uW
   * - web of coefficient / reorder banks
     - 16 / 1
     - 0.0 / 0.1 uW
   * - all
     - 2,733
     - 506.5 uW

Not done, and margins
---------------------

- The ECO level meets the power goal by 0.10 mW, and its clock pin slew
  is 7.1 ps under the limit. Both moved by tenths of a milliwatt and a few
  picoseconds between trials that changed only the leaves or the hold
  setting; the flow repeats exactly at 8 threads.
- The ECO script gained no power recovery of its own; only its hold
  setting changed.
- The through-repeater victim count (the repeaters beside the pins taken
  out in a trial session, runs/crosstalk-2.rst) was not run again on X24
  or X25.
- The nets ahead of reset pins that neighbours could flip (12 and 19) are
  outside the targets and were not repaired or analysed further.
- Leaves at 0.21 ns or more, other recovery margins and a recovery slew
  bound other than 0.4 ns were not tried.
