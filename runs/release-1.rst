Release 1.0: both levels from a clean checkout
==============================================

Release 1.0 is commit e294cde. It holds the RTL of route-5
(frozen at 09b41b9), the frozen flow, the ECO of eco-1, and runs/signoff.csv
with both levels' figures.

Sign-off from a clean checkout (signoff-1)
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit d7f7bd9 with an empty build folder and took 91 minutes. It built the
frozen level to GDS, its views and pin order, ran the frozen level's CI
checks and its whole sign-off run, then built the ECO level with its CI
checks, GDS, views and pin order, compared both levels' pin order files and
ran the ECO level's whole sign-off run::

   SIGNOFF PASS impatiens_pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pin order: the two levels' files are equal
   SIGNOFF PASS impatiens_pfb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Record was not applicable in both, because the run wrote the figures to
runs/signoff.csv. The final DEF of the frozen level is byte for byte that of
route-5, and the ECO level's that of eco-1, so every figure of
runs/route-5.rst and runs/eco-1.rst stands for this run. Commit e294cde adds
runs/signoff.csv and documents only.

Release runs
------------

In the same clone, moved on to e294cde with nothing rebuilt, ``signoff run
signoff/NAME.toml --release`` ran on each level in turn, with signoff/pending
empty.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run time
   * - impatiens_pfb
     - SIGNOFF PASS, 30 passed (record 18 of 18 figures within 2%); not
       applicable: frozen, rebuilt, levels, faults
     - 35 min
   * - impatiens_pfb_eco
     - SIGNOFF PASS, 31 passed (record 18 of 18 figures within 2%); not
       applicable: rebuilt, levels, faults
     - 33 min

CI
--

``.ci/run`` on a fresh clone of e294cde, with HOME empty and beside the
frozen level's release run, passed in 18.5 minutes (``make ci``: the frozen
level's checks through routing, then the ECO level's).

What the runs leave out
-----------------------

Sign-off's notes on both levels: the SRAMs are black boxes in DRC and LVS,
density was not checked, SRAM paths and SRAM power rest on the typical view,
the IR drop has ideal supplies at the met5 pins, glitch power is left out,
the router's checker skips some LEF58_ENCLOSURE rules, and nets with a
non-default rule were held to the LEF's spacing. The two control mutants
100 and 105 survive, as doc/verification.rst describes.
