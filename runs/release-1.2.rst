Release 1.2: crosstalk at both levels (not released)
====================================================

Release 1.2 holds the RTL of route-5 (frozen at 09b41b9), release 1.1's
clk_core tree, the crosstalk repair of runs/crosstalk-2.rst (trial X17):
runs into the SRAMs' data, chip select and write enable pins cut along the
router's way before routing, the routed repair with crosstalk counted, and
the ECO's repair with crosstalk counted. Release 1.1 (406818a) and release
1.0 (e294cde) stay buildable from their own commits.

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

Release runs
------------

``signoff run --release`` was not run on either level. The ECO level's
power goal is open (listed in signoff/pending), and the release bars allow
nothing open, so release 1.2 cannot be released on this layout; the frozen
level alone would not make a release. Release 1.1 stays the signed-off
release.
