Release 1.1: the shallow clk_core tree at both levels
=====================================================

Release 1.1 holds the RTL of route-5 (frozen at 09b41b9), the clk_core tree
of runs/tree-2.rst (trial E13), the unchanged ECO script, and
runs/signoff.csv with both levels' figures. Release 1.0, commit e294cde,
stays buildable from its own commit. The first tree of release 1.1
(runs/tree-1.rst, trial 33) was signed off at the frozen level only
(signoff-2, below); its ECO level missed the power goal.

Sign-off from a clean checkout (signoff-3)
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 0d57b8e with an empty build folder, on a 15-core machine, and took
79 minutes. It built the frozen level to GDS, its views and pin order,
ran the frozen level's CI checks with their bad inputs and its whole
sign-off run, then built the ECO level with its CI checks, GDS, views and
pin order, compared both levels' pin order files with each other and with
release 1.0's hand-off view (and a copy with one pin moved by 2 um, which
failed), and ran the ECO level's whole sign-off run::

   SIGNOFF PASS impatiens_pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pin order: the two levels' files are equal
   PASS build/flow/views_eco/impatiens_pfb_pins_fft.txt: 142 pins as in handoff/pin_order/impatiens_pfb_pins_fft.txt
   PASS build/flow/views_eco/impatiens_pfb_pins_top.txt: 189 pins as in handoff/pin_order/impatiens_pfb_pins_top.txt
   compare_pin_order rejected the moved pin, as it must
   SIGNOFF PASS impatiens_pfb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Record was not applicable in both, because the run wrote the figures to
runs/signoff.csv. The frozen level's figures are those of trial E13 in
runs/tree-2.rst, whose build at the same thread count gave them first:
261.93 mW on the workload (41.95 mW of clock), setup +1.493 ns at ss and
hold +0.089 ns at ff in func, a mean clk_core arrival of 3.620 ns at ss
with a spread of 0.710 ns, port registers within 0.208 ns of their mean,
124 ps of clock pin slew at tt and 0.054% of IR drop. The ECO level gave 269.10 mW (43.91 mW of clock), 0.90 mW
under the goal, setup +1.111 ns at ss and hold +0.077 ns at ff, a mean
arrival of 3.788 ns with a spread of 0.788 ns, port registers within 0.248
ns, 134 ps of clock pin slew and 0.060% of IR drop. Its frozen check kept
ports, pins, pin order, outline, logic and the met5 and via4 grid, and
counted 185 cells added, 0 removed, 19,375 resized and 6,777 moved, and
37,638 nets rerouted. The views and the crosstalk counts of the layout
tool (180 nets into SRAM pins frozen, 172 on the ECO level) are the same
as those of trial E13's build.

The first tree's clean-checkout sign-off (signoff-2)
----------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 1c79e41 with an empty build folder, on a 15-core machine, and took
88 minutes. It built the frozen level to GDS, its views and pin order,
ran the frozen level's CI checks with their bad inputs and its whole sign-off
run, then built the ECO level with its CI checks, GDS, views and pin order,
compared both levels' pin order files with each other and with release
1.0's hand-off view (and a copy with one pin moved by 2 um, which failed),
and ran the ECO level's whole sign-off run::

   SIGNOFF PASS impatiens_pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pin order: the two levels' files are equal
   PASS build/flow/views_eco/impatiens_pfb_pins_fft.txt: 142 pins as in handoff/pin_order/impatiens_pfb_pins_fft.txt
   compare_pin_order rejected the moved pin, as it must
   SIGNOFF OPEN impatiens_pfb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Sign-off's frozen check on the ECO level now keeps logic and the met5 and
via4 layers as well as ports, pins, pin order and outline, and passed its 7
items. Record was not applicable in both, because the run wrote the
figures to runs/signoff.csv.

A first clean-checkout run, on commit 08911c2, failed the frozen level's
electrical check on one item: scan_in[12] met the first flop of chain 12
with no buffer. With the shallower tree the hold repair no longer put hold
cells on that input, and in release 1.0 those cells had stood in for the
port's buffer. Commit 1c79e41 buffers every scan input at its pin (trial 33
of runs/tree-1.rst), and this run passed the item.

The ECO level's one open item is the power goal: 277.06 mW on the workload
at tt against 270 mW (the frozen level reads 269.43 mW). signoff/pending
listed it with its figure and cause until tree-2 brought the ECO level
within the goal. Its frozen check counted 221 cells
added, 0 removed, 19,560 resized and 6,853 moved, and 37,614 nets rerouted.
The clocks check gave a mean clk_core arrival of 3.491 ns at ss frozen and
3.656 ns on the ECO level, spreads of 0.587 and 0.632 ns, port registers
within 0.205 and 0.222 ns of their mean, and clock pin slews of 125 and 134
ps at tt.

Timing exceptions
-----------------

The constraints are those of release 1.0, and sign-off's exceptions check
counted 10 exceptions covering 1,680 endpoints:

- test_mode held at 0 by case analysis in the flow and in the functional
  mode, and at 1 in scan shift, and scan_en held at 0 and 1 likewise, so that
  each mode times the paths it uses
- in the flow's constraints, no setup check from the test inputs, whose
  shift is judged in the scan_shift mode at sign-off
- the reset ports bounded by set_max_delay -ignore_clock_latency to one
  period of the mode's faster clock, with no hold check, since they are
  released through the block's synchronizers
- the paths between clk_core and clk_reg bounded likewise in both
  directions, with no hold check, since every one passes a synchronizer or
  a held word behind a synchronized toggle

There are no 'tool:' rows in signoff/pending.

Release runs
------------

Release 1.1's first tree: in the clone of signoff-2, moved on to commit
f27d1a0 (which adds runs/signoff.csv of signoff-2 and documents only) with
nothing rebuilt, ``signoff run signoff/impatiens_pfb.toml --release`` ran
on the frozen level::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS impatiens_pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 30 minutes. The ECO level was not run with ``--release`` then: its
power goal was open, and the release bars allow nothing open.

The tree of tree-2 (release 1.1): the clone of signoff-3 was lost with its
machine before its release runs had ended, so they ran again on a new
15-core machine, in a clean clone of commit 406818a (the commit that adds
runs/signoff.csv of signoff-3 and documents only, over 0d57b8e), with an
empty build folder:

1. ``make final views pin_order frozen_ci THREADS=8``, then ``make eco_ci
   eco views_eco pin_order_eco pin_order_compare pin_order_handoff
   pin_order_handoff_bad THREADS=8``: the targets that ``make signoff`` runs
   ahead of the sign-off command, with every CI check and its bad input. It
   took 19 minutes, beside a CI run of the same commit (``.ci/run`` with an
   empty HOME, passed in 1,049 s). The stage reports and the project's clock
   check gave signoff-3's figures again: clk_core insertion delay 3.986 ns,
   skew 0.680 ns and 3,198 tree cells frozen; 4.155 ns, 0.715 ns and 3,198
   on the ECO level.
2. ``signoff run signoff/impatiens_pfb.toml --release``, 28 minutes::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS impatiens_pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. ``signoff run signoff/impatiens_pfb_eco.toml --release``, 28 minutes::

      PASS  frozen       7 of 7 items passed, 311 s
      PASS  power        4 of 4 items passed, 508 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS impatiens_pfb_eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures are those of signoff-3 in runs/signoff.csv: power 261.93 and
269.10 mW, setup slack at ss +1.4926 and +1.1114 ns, hold slack +0.0894 and
+0.0773 ns. DRC took 1,694 s of the ECO level's run and LVS 954 s.

What the runs leave out
-----------------------

Sign-off's notes on both levels: the SRAMs are black boxes in DRC and LVS,
their paths and power rest on a typical view only and are estimates, the
activity for power comes from a run without cell delays, and the IR drop is
computed with ideal supplies at the met5 pins. Crosstalk was not analysed.
