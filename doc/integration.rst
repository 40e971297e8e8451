Integration notes
=================

impatiens-pfb is a hard block with an L-shaped outline. The top places the
FFT engine in the block's notch, and the block wraps around it. Samples come
in on the west edge, butterfly pairs go to the FFT across the notch's
south-facing edge, the FFT's bins come back across the notch's west-facing
edge, and channel samples leave on the south edge toward the vector DSP
clusters. The SoC has two blocks, one per receive polarization, each with its
own FFT engine.

The outline was fixed at RTL freeze from the measured cell area, and the
plan, section Floorplan, gives it: a bounding box of 3,380.54 x 2,600.32 um
with the notch from x 2,028.60 um and y 1,430.72 um. The top should take the
pin positions from the LEF view and the pin order files of the frozen build.

The notch and the FFT engine
----------------------------

The notch is the north-east corner of the block's bounding box, with its size
derived in the plan, section Floorplan. The block keeps nothing in it. The FFT engine's two ports
face the block across the notch's two inner edges.

- FFT send (fft_tx_*) pins are on the notch's south-facing edge, from the
  inner corner eastward, above the block's permutation buffer. They stand
  16.56 um apart and cover most of the edge, with fft_tx_a and fft_tx_b
  paired bit by bit.
- FFT return (fft_rx_*) pins are on the lower part of the notch's
  west-facing edge, next to the inner corner.

Both interfaces run on clk_core. The block's budgets at these pins are 3.3 ns
in and 3.3 ns out, counted from the mean clock arrival at the block's port
registers.

- An input (fft_rx_valid, fft_rx_last, fft_rx_a, fft_rx_b, fft_tx_ready)
  must arrive at the block's pin within 3.3 ns of the clock edge. This covers
  the FFT's clock-to-output delay and the wire.
- An output (fft_tx_valid, fft_tx_last, fft_tx_a, fft_tx_b, fft_rx_ready)
  may take up to 3.3 ns from the block's pin to the FFT's capture, setup
  included.
- Clock skew between the block's port registers and the FFT's registers
  counts against these 3.3 ns. The top should balance clk_core between the
  two.

Inside the block every FFT port leaves or enters a flop placed at its pin,
and each ready input steers only a skid buffer, so the block's side of these
paths is short.

The FFT must return each frame as 32 pairs in the order given in the
interface specification, section FFT return, with fft_rx_last on pair 31
only. A frame whose fft_rx_last does not fall on pair 31 is dropped by the
block and sets RX_DROP.

Power
-----

The block's horizontal met5 straps run over the whole L and are its supply
pins. The SoC's met5 straps land on them, so the top's met5 grid must follow
the block's strap positions in the LEF view. The block routes its signals on
li1 to met4 and uses met5 only for these straps. The top therefore routes no
signals across the block.

The block is checked against a static IR drop of 3% per rail, measured from
its met5 supply pins, with 4 mW in each of its fourteen SRAMs. The drop in the
SoC's grid up to those pins adds to the block's own. The chip's IR budget
must therefore be shared between the levels, and the top's share for the path
to each block is what is left after the block's 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - clk_core
     - 106.25 MHz
     - 25 MHz
   * - clk_reg
     - 40 MHz, asynchronous to clk_core
     - 25 MHz

clk_reg needs no phase relation to clk_core, because every crossing inside
the block is synchronized. Both clocks enter on the west edge.

Resets
------

rst_core_n and rst_reg_n are low active. They may be asserted at any time
and are released through the block's own reset synchronizers, so the top
needs no synchronizer of its own. Either domain may be reset alone, and the
interface specification, section Resets, gives what the block does then.

The top must reset the FFT engine with rst_core_n. A core reset empties the
block and restarts its frame count at frame 0. A frame that the FFT holds
across that reset would come back after the restart and be taken as the
start of a new frame, so every later frame would be misaligned. The block
checks fft_rx_last against its pair count and drops such frames, but their
data are lost and RX_DROP is set. Resetting the FFT with the block keeps the
two aligned.

Test
----

- test_mode is static. The top holds it low in functional operation. When it
  is high, the reset synchronizers are bypassed and the tester drives both
  domains' resets directly.
- scan_en is low in functional operation. It is high during scan shift, and it
  also opens every clock gate in the block so that the shift reaches every
  flop.
- There are 17 chains. scan_in[15:0] and scan_out[15:0] are on clk_core, and
  scan_in[16] and scan_out[16] on clk_reg. Both clocks run at 25 MHz in
  shift.
- The chains are stitched after placement. The RTL ties scan_out low, so only
  netlists from placement on carry the chains.

Pins and port conditions
------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
   * - west
     - samples, register port, clocks, resets, scan and test_mode
   * - notch, south-facing
     - FFT send
   * - notch, west-facing
     - FFT return
   * - south
     - channel output

The interface specification, section Ports, gives every port with its edge
and budget.

The block is timed with every input driven by sky130_fd_sc_hd__buf_4 and
every output loaded with 20 fF. Every output leaves a flop and every input
enters a flop, so there is no combinational path from port to port. A top
that drives a pin with a weaker cell, or loads an output with more, must time
that path with the block's Liberty view.

Hand-off views
--------------

The views are produced by make from the repository. None is committed, and
they exist only after a full build.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block's layout, merged with the standard cells and SRAM macros
   * - LEF
     - the L-shaped outline, pins, obstructions and met5 supply straps
   * - Liberty
     - port timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Netlist
     - the routed netlist, with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file per mode, func and scan_shift
   * - Pin order
     - the edge and order of every pin, for the FFT and top owners

The SRAM timing inside the block rests on the macro's typical Liberty view
with a 10% derate, so the Liberty views' figures on paths through the SRAMs
are estimates.
