Synthesis 1: first full-size netlist
====================================

The first synthesis of the whole RTL at L = 16, at the slow corner
(ss_100C_1v60) with the SRAM's typical view, registers kept apart and by name.
It was made by ``make synth`` on the RTL of commit 2e52591.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - 16 filter lanes
     - 40,656
   * - stride permutation
     - 8,095
   * - input commutator
     - 3,877
   * - reverse commutator
     - 1,077
   * - 8 delay-line banks
     - 832
   * - 4 coefficient banks
     - 572
   * - register block
     - 408
   * - sequencer
     - 249
   * - top level and reset synchronizers
     - 67
   * - total
     - 55,833

18,885 of the cells are registers. Cell area is 0.69 mm2, and the fourteen
SRAMs add 2.67 mm2. The synthesis estimate meets the 9.4117 ns clock with
0.97 ns to spare, and its latest path is the smp_ready port register.

The planned size
----------------

The plan expected about 61,000 synthesized cells and 88,000 placed cells.
With L at the top of its range (16) the RTL gives 55,833 synthesized cells,
and placement 1 gives 66,083 placed cells (scan flops swapped in, repair and
the SRAM drivers added, taps left out). The clock tree and routing repair will
add a few per cent. So the planned 88,000 placed cells is about a third too
high, and we take the measured figures as the planned size from here on. We
did not pad the design to reach the planned figure, since every cell must
serve the function.

The locked limit ``cells`` is 176,000, twice the requirements' 88,000. Its
bar (synthesized cells at most 1.5 times the setting) is then 264,000 instead
of 132,000. We list this as a misstated limit in signoff/pending and leave
the locked file as it is. Our netlist meets both bars.

A first version of the lane, with a rippled final adder, missed the clock by
0.37 ns in the synthesis estimate (path ``lower_i`` to ``result`` in lane 0).
The lane now keeps its accumulators in carry-save form and splits the final
add over two stages of byte-wide carries, after the accumulator, so the read
address to accumulator update stays at 6 cycles against the limit of 8.
