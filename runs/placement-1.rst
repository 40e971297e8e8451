Placement 1: the L-shaped die and the quad floorplan
====================================================

The first placement of the full netlist (55,836 cells) on the designed
floorplan, by ``make place`` at 8 threads, on the RTL as it stood just before
commit 2e52591. Timing is the flow's own report at ss_100C_1v60 in the
functional mode, with the 5% derates, 10% on the SRAMs, ideal clocks and
wires estimated from placement.

What it decided
---------------

- The router and placer take the L-shaped polygon. The floorplan step printed
  ``Initializing floorplan in polygon mode`` and ``Completed polygon-aware
  row generation using 6 vertices``, the DEF has a six-point DIEAREA, and no
  row, cell or strap lands in the notch. The database still keeps the core
  as its bounding box (``Core area: 8072323.248 um^2``), so the flow's own
  utilization line reads 44%. We therefore measure utilization on the rows
  of the L-shaped core in our own report and in the floorplan check.
- Without regions for the bands between the SRAM rows, the lanes drifted into
  the corridor and WNS fell from +0.48 ns to -0.017 ns. The band regions stay.
  They act as fences in the placer, so a 20 um gap is left between the
  permutation strip and the notch edge, or the fft_tx port buffers were pushed
  about 317 um from their pins.
- The SRAM address pins read 0.05 to 0.07 ns of slew against the view's
  0.04 ns with one inv_16 at each pin, and 0.044 ns with a buf_8 ahead of it.
  This led to the three-inverter chain of the routed runs (finding R6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps left out)
     - 66,083
   * - cell area
     - 891,082 um2, taps 66,560 um2
   * - utilization of the L-shaped core (6,693,865 um2)
     - 54.2%
   * - setup WNS, TNS at ss
     - +0.713 ns, 0
   * - hold WNS at ss (ideal clocks)
     - +0.309 ns
   * - die
     - 3,295.90 x 2,535.04 um, notch from x 1,977.54 and y 1,395.36 um
   * - scan chains
     - 16 of 1,239 flops on clk_core, one of 152 on clk_reg

Cell density by region (finding R11 asks for 65% at most):

.. list-table::
   :header-rows: 1

   * - Region
     - Density
   * - band 0 (south)
     - 57.9%
   * - band 1
     - 52.5%
   * - band 2
     - 53.0%
   * - band 3
     - 50.4%
   * - band 4 (north)
     - 26.9%
   * - corridor
     - 6.4%
   * - south-east arm
     - 15.3%

The worst setup paths were the lane's final adder (``low_carry`` to
``middle``, +0.713 ns, a ripple of fa_2 cells) and the coefficient read-back
to the register block (+0.849 ns, about 1.5 mm of buffered wire). Both were
then changed in the RTL: the final add works in 4-bit pieces and the
read-back has a register in each coefficient bank.

Not checked in this run: signoff's early run, and routing.
