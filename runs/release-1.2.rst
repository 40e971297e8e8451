Release 1.2: crosstalk at both levels
=====================================

Release 1.2 holds the RTL of route-5 (frozen at 09b41b9), release 1.1's
clk_core tree with its leaves sized again, the crosstalk repair of
runs/crosstalk-2.rst (trial X17) and the power recovery of
runs/crosstalk-3.rst (trial X25): runs into the SRAMs' data, chip select and
write enable pins cut along the router's way before routing, cells with
over 1 ns of setup slack made smaller on the extracted routes, the routed
repair and the ECO's repair with crosstalk counted and hold padded only
where the margin is missed, and antenna diodes on the clock tree's nets.
From commit a3f98ef on, the ECO's repair prices every net exactly with its
couplings by pairs and keeps a round for any gain (runs/crosstalk-4.rst,
trial X27), which closes the ECO level's setup with crosstalk; from commit
097e894 on, ``make crosstalk_through`` and ``make crosstalk_through_eco``
count the victims with the repeaters at the SRAM pins taken out. Release 1.1
(406818a) and release 1.0 (e294cde) stay buildable from their own commits.
Release 1.2 is signed off by run signoff-6 and released at commit 4a77aef
(below); signoff-5 left the ECO level's setup with crosstalk open.

Sign-off from a clean checkout (signoff-6)
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 0d22418 with an empty build folder, on a 15-core machine, and took
92.5 minutes. It built the frozen level to GDS, its views and pin order, ran
the frozen level's CI checks with their bad inputs, the crosstalk analysis
and the whole sign-off run, then built the ECO level and ran its CI checks
(the crosstalk analysis and the count through the repeaters at both
levels among them), its GDS, views and pin order, compared the pin order
files with release 1.0's hand-off files, and ran the ECO level's whole
sign-off run::

   SIGNOFF PASS impatiens_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS impatiens_pfb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock was not applicable in the clone, which stands outside the project's
working folder. Record was not applicable because the run wrote the
figures to runs/signoff.csv (commit a2703f8).

The frozen level's database is signoff-5's to the bit (equal sha256 of
6_final.odb), and its figures are signoff-5's (below). The ECO level's
database is that of trial X27 to the bit (equal sha256 of 6_1_fill.odb).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup in func at ss / tt / ff (sign-off)
     - +1.417 / +2.645 / +3.148 ns
     - +0.861 / +2.331 / +2.920 ns
   * - hold in func at ss / tt / ff (sign-off)
     - +0.432 / +0.188 / +0.089 ns
     - +0.467 / +0.174 / +0.086 ns
   * - scan shift setup at ss
     - +18.715 ns
     - +18.681 ns
   * - power on the workload at tt (goal at most 270 mW)
     - 262.51 mW (41.45 mW of clock)
     - 269.90 mW (43.54 mW of clock)
   * - mean clk_core arrival at ss, spread, port registers from their mean
     - 3.611 / 0.699 / 0.204 ns
     - 3.794 / 0.856 / 0.250 ns
   * - clock pin slew at tt (limit 150 ps)
     - 126.6 ps
     - 141.7 ps
   * - IR drop
     - 0.050%
     - 0.051%
   * - cell area, utilization of the L-shaped core (project's floorplan
       check, routed)
     - 1,021,392 um2, 53.4%
     - 1,047,456 um2, 53.8%
   * - wire
     - 7,170,472 um
     - 7,195,999 um
   * - DRC, router, antennas, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean; frozen check 7 of 7 items
   * - SRAM address pin slew at ss, project's report (limit 0.04 ns)
     - 0.0383 ns
     - 0.0388 ns
   * - victims into SRAM pins (``make crosstalk``, ``make crosstalk_eco``)
     - 0
     - 0
   * - victims with the 442 repeaters at the SRAM pins taken out
       (``make crosstalk_through``, ``make crosstalk_through_eco``)
     - 0 (router 0 violations after the reroute)
     - 0 (router 0 violations after the reroute)
   * - setup at ss with crosstalk / quiet = plain, func
     - +0.114 / +1.355 ns
     - +0.088 / +0.853 ns
   * - setup at ss with crosstalk / quiet, scan_shift
     - +18.719 / +18.736 ns
     - +18.700 / +18.721 ns
   * - hold with crosstalk at ss / ff, both modes
     - +0.422 / +0.064 ns
     - +0.459 / +0.078 ns
   * - crosstalk's share of the worst setup at ss / hold at ff
     - -1.241 / -0.025 ns
     - -0.765 / -0.007 ns
   * - clk_core insertion / skew at ss, both readings (layout tool)
     - 3.991 / 0.691 ns
     - 4.239 / 0.808 ns
   * - clk_core insertion / skew at ff, both readings (layout tool)
     - 1.447 / 0.244 ns
     - 1.526 / 0.282 ns
   * - project's clock check at ss: insertion, skew, tree cells, worst
       tree net slew
     - 3.991 ns, 0.690 ns (listed), 3,198 (listed), 0.499 ns (listed)
     - 4.239 ns (listed), 0.808 ns (listed), 3,198 (listed), 0.551 ns
       (listed)
   * - nets ahead of set or reset pins that could be flipped (outside the
       targets)
     - 12
     - 19

The bad input of the count through the repeaters, the frozen level with all
2,733 crosstalk repeaters taken out (``make crosstalk_through_bad``), counted
123 victims and failed as it must (runs/crosstalk-4.rst: at 4 threads in
X27's build, whose frozen database is this one to the bit; it is not part
of ``make signoff`` or CI).

Release runs (signoff-6)
------------------------

In the clone of signoff-6, moved on to commit 4a77aef (which adds
runs/signoff.csv of signoff-6, the pending rows' new figures and documents
only) with nothing rebuilt, ``signoff run --release`` ran on each level in
turn, each with its own output folder:

1. ``signoff run signoff/impatiens_pfb.toml --release``, 39 minutes::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS impatiens_pfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

2. ``signoff run signoff/impatiens_pfb_eco.toml --release``, 42 minutes::

      PASS  frozen       7 of 7 items passed, 473 s
      PASS  power        4 of 4 items passed, 723 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS impatiens_pfb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Their figures are those of signoff-6 in runs/signoff.csv (power 262.51 and
269.90 mW, setup +1.417 and +0.861 ns, hold +0.089 and +0.086 ns). Lock was
not applicable in the clone, which stands outside the project's working
folder; ``signoff lock`` in the working checkout at the same commit passed
(0 of 5 locked files missing or changed, 0 pending rows off the locked
list). Release 1.2 is commit 4a77aef.

Sign-off from a clean checkout (signoff-5)
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 4e213ca with an empty build folder and an empty HOME, on a 15-core
machine. It built the frozen level to GDS, its views and pin order, ran the
frozen level's CI checks with their bad inputs, the crosstalk analysis and
the whole sign-off run (SIGNOFF PASS), then built the ECO level and ran its
CI checks, and stopped in ``make crosstalk_eco``: the ECO level's setup with
crosstalk read -0.250 ns on 1 end, which signoff/pending did not list.
Commit 39f8dc2 lists it. In the same clone, pulled to that commit, the rest
of the command's steps were run as it runs them: ``make eco_ci eco
views_eco pin_order_eco pin_order_compare pin_order_handoff
pin_order_handoff_bad THREADS=8`` (the crosstalk check then passed with
the row listed, and the pin order files equalled release 1.0's hand-off
files) and ``signoff run signoff/impatiens_pfb_eco.toml --record``::

   SIGNOFF PASS impatiens_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS impatiens_pfb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock was not applicable in the clone, which stands outside the project's
working folder; ``signoff lock`` in the working checkout passed. Record was
not applicable because the runs wrote the figures to runs/signoff.csv.

The frozen level's figures (sign-off): setup +1.417 / +2.645 / +3.148 ns in func at ss, tt and
ff; hold +0.432 / +0.188 / +0.089 ns; scan shift setup +18.715 ns at ss; 262.51 mW on the workload
(41.45 mW of clock); mean clk_core arrival 3.611 ns at ss, spread 0.699 ns,
port registers within 0.204 ns of their mean, clock pin slew 126.6 ps at
tt; IR drop 0.050%; cell area 1,021,392 um2, 53.4% of the L-shaped core routed
(the project's floorplan check); wire 7,170,472 um; DRC 0, router 0, antennas 0,
LVS clean. Crosstalk: 0 victims, setup with crosstalk +0.114 ns at ss, hold
with crosstalk +0.064 ns at ff. SRAM address pin slew at most 0.0383 ns at
ss (limit 0.04).

The ECO level's figures (sign-off): setup +0.865 / +2.333 / +2.921 ns in func at ss, tt and ff;
hold +0.466 / +0.173 / +0.086 ns; scan shift setup +18.689 ns at ss; 269.90 mW on the workload (43.52
mW of clock), under the 270 mW goal; mean clk_core arrival 3.791 ns at ss,
spread 0.844 ns, port registers within 0.247 ns of their mean, clock pin
slew 142.9 ps at tt; IR drop 0.051%; cell area 1,047,378 um2, 53.8% of the
L-shaped core routed; wire 7,198,261 um; DRC 0, router 0, antennas 0, LVS clean;
its frozen check passed its 7 items. Crosstalk: 0 victims, setup with
crosstalk -0.250 ns on 1 end (listed in signoff/pending), hold with
crosstalk +0.078 ns at ff. SRAM address pin slew at most 0.0387 ns.

runs/signoff.csv holds both levels' figures of this run. The figures agree
with trial X25 of runs/crosstalk-3.rst (ECO power 269.90 mW, clock pin
slew 142.92 ps on the trial build).

Sign-off from a clean checkout (signoff-4)
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 9722c3a with an empty build folder, on a 15-core machine, beside a
trial build of 4 threads for its first hour. It built the frozen level to
GDS, its views and pin order, ran the frozen level's CI checks with their
bad inputs, the crosstalk analysis and the whole sign-off run, then built
the ECO level with its CI checks, GDS, views and pin order, compared the
pin order files, ran the ECO level's crosstalk analysis and its whole
sign-off run::

   SIGNOFF PASS impatiens_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN impatiens_pfb_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Lock was not applicable in the clone, which stands outside the project's
working folder; ``signoff lock`` in the working checkout passed (LOCK PASS,
0 of 5 locked files missing or changed). Record was not applicable because
the run wrote the figures to runs/signoff.csv.

The frozen level's figures (sign-off): setup +1.345 ns at ss, +2.583 ns at
tt and +3.113 ns at ff in func; hold +0.492, +0.188 and +0.090 ns; scan
shift setup +18.725 ns at ss; 263.34 mW on the workload (42.11 mW of clock);
mean clk_core arrival 3.608 ns at ss, spread 0.709 ns, port registers within
0.203 ns of their mean, clock pin slew 124.8 ps at tt; IR drop 0.044%;
cell area 1,028,794 um2, 53.5% of the L-shaped core routed (the project's
floorplan check); wire 7,179,240 um; DRC 0, router 0, LVS clean. Its
crosstalk analysis gave the figures of trial X17 to the last digit: 0
victims, setup with crosstalk +0.399 ns at ss, hold with crosstalk +0.013
ns at ff. SRAM address pin slew at most 0.0382 ns at ss (limit 0.04).

The ECO level's figures (sign-off): setup +0.986 ns at ss, +2.458 ns at tt
and +3.029 ns at ff in func; hold +0.473, +0.176 and +0.078 ns; scan shift
setup +18.730 ns at ss; 271.05 mW on the workload (44.25 mW of clock), over
the 270 mW goal, the one open item (goals: 3 of 4 items passed); mean
clk_core arrival 3.807 ns at ss, spread 0.842 ns, port registers within
0.255 ns of their mean, clock pin slew 139.1 ps at tt; IR drop 0.051%; cell
area 1,058,069 um2, 53.9% of the L-shaped core routed; wire 7,214,296 um;
DRC 0, router 0, LVS clean; its frozen check passed its 7 items. Its
crosstalk analysis gave trial X17's figures: 0 victims, setup with
crosstalk -0.236 ns on 5 ends (listed in signoff/pending), hold with
crosstalk +0.007 ns at ff. SRAM address pin slew at most 0.0386 ns.

The whole command took 104 minutes. runs/signoff.csv holds both levels'
figures of this run.

Release runs (signoff-4)
------------------------

``signoff run --release`` was not run on either level. The ECO level's
power goal is open (listed in signoff/pending), and the release bars allow
nothing open, so release 1.2 cannot be released on this layout; the frozen
level alone would not make a release. Release 1.1 stays the signed-off
release.
