Plan
====

impatiens-pfb is the polyphase channelizer lane-exchange unit of the payload
SoC. There is one unit per receive polarization, two per die. It accepts
complex samples from the front end, runs them through a 64-branch polyphase
filter, sends each frame of branch outputs to the FFT engine that the top
places in the block's notch, and puts the returned bins back into channel
order for the vector DSP clusters.

We build it as one flat level on sky130hd at 106.25 MHz, with fourteen
sky130_sram_1kbyte_1rw1r_32x256_8 macros. The ports and registers, and what
is seen at them, are specified in the interface specification.

The cell counts and areas in this plan are measured, and each names the run
that gave it (the runs table). The outline is derived from the cell area by
the rules in section Floorplan and is fixed at RTL freeze.

Signal processing
-----------------

The filter has 64 channels and decimates by 32, so the channels are
oversampled by two. A 1,024-tap real prototype filter h is split into 64
branches of 16 taps.

- Input sample n is the n-th sample accepted since the core left reset.
  Frame f holds samples 32f to 32f + 31, and its newest sample is 32f + 31.
- Branch k of frame f (k = 0 to 63) is

  .. math::

     v_k = \sum_{m=0}^{15} h[k + 64m] \, x[32f + 31 - k - 64m]

  where samples before sample 0 count as zero.
- I and Q are filtered separately with the same real taps.
- In odd frames v_k and v_(k+32) trade places when the frame is sent. This
  is the half-frame circular shift that the 2x oversampling needs.

Numerics
~~~~~~~~

Samples, taps and returned bins are 16-bit two's complement. Products are 32
bits and accumulators 40 bits. A sum of 16 products is at most 2^34 in
magnitude, so the accumulator never overflows.

Each branch output is 18 bits for I and 18 bits for Q, rounded half up at
bit 15 and saturated::

   y = sat18((acc + 2**14) >>> 15)

Here ``>>>`` is an arithmetic shift and sat18 clamps to the range -2^17 to
2^17 - 1.

Sizing parameter
~~~~~~~~~~~~~~~~

The number of filter lanes L is a parameter of the top module. Its legal
values are 8 and 16. The requirements accept 8 to 16 lanes, and within that
range only 8 and 16 divide 1,024 and are multiples of 8, as the frame schedule
and the bank mapping need. The implementation uses L = 16. The testbench
also runs at L = 8, where a frame takes 132 cycles.

Every rule in this plan is written in terms of L, and the model, the RTL and
the testbench follow the same rules.

Frame schedule
--------------

A frame takes 1,024/L + 4 cycles, 68 cycles at L = 16.

- Cycles 0 to 3 are the reserved slots. In slot s, port 0 of delay-line bank b
  writes staged sample 32f + 8s + b at word 4f + s (modulo 256). Eight banks
  and four slots write the frame's 32 samples.
- The other 1,024/L cycles are compute cycles, in 64/L phases q of 16 taps m.
  In cycle 4 + 16q + m every lane j (0 to L - 1) reads tap m of branch
  j + Lq.
- Port 0 of the coefficient banks serves the register port in every cycle
  that is not a compute cycle of a running frame. These are the reserved
  slots, the delay-line clear and all idle time, so a coefficient access
  waits at most 1,024/L cycles for the memory whether or not samples flow.

A frame starts when all of these hold:

- a staging buffer holds 32 samples,
- the permutation buffer half for the frame is free,
- the core's copy of CTRL has ENABLE set.

The frame start latches COEF_SET for all taps of the frame. A started frame
runs all of its cycles without a stall, so no stage of the lanes ever holds.
Frames can run back to back, with cycle 0 of frame f + 1 right after the last
compute cycle of frame f.

Frame parity
~~~~~~~~~~~~

The first frame after a core reset is frame 0, and frames alternate between
the two permutation halves, so the half index is the frame parity. The parity
travels down the lane pipeline beside the tap-0 flag.

This matters because the last branches of a frame arrive late. At L = 16,
tap 15 of branches 48 to 63 is read in cycle 67, the accumulators take its
product in cycle 73, and the permutation buffer takes the results in cycle
77, inside frame f + 1. The write half and the odd-frame swap must therefore
come from the parity carried with the data, never from the sequencer's
current frame.

Throughput
~~~~~~~~~~

At L = 16 the block takes 32 samples per 68 cycles, which is 50.0 MS/s at
106.25 MHz (25.8 MS/s at L = 8). The testbench's sustained workload reports
the mean number of cycles between frame starts as the figure frame_cycles,
and the specification's goal for it at L = 16 is at most 68.

Memories and bank mapping
-------------------------

All fourteen macros are sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um,
256 words of 32 bits, port 0 read/write and port 1 read only). Each one
obstructs met1 to met4 over its whole area. Its pins are on all four edges.

.. list-table::
   :header-rows: 1

   * - Edge (R0)
     - Layer
     - Pins
   * - bottom
     - met4
     - clk0, din0, dout0, wmask0, addr0[0], and addr1[7:4] of port 1
   * - left
     - met3
     - csb0, web0, addr0[7:1] (y 28 to 171 um)
   * - top
     - met4
     - clk1, dout1, addr1[0]
   * - right
     - met3
     - addr1[3:1] (y 68 to 83 um), csb1 (y 382 um)

Every macro therefore needs routing room on both sides, and port 1 is driven
from both long edges.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Contents
     - Port 0
     - Port 1
   * - Delay-line bank
     - 8
     - samples
     - slot writes, reads for lanes 0 to 7
     - reads for lanes 8 to 15
   * - Coefficient bank
     - 4
     - two taps per word, both sets
     - register port outside compute cycles, reads for lanes 0 to 7
     - reads for lanes 8 to 15
   * - Reorder bank
     - 2
     - returned bins, two 32-word halves each
     - writes from the FFT return
     - reads for the channel output

Delay line
~~~~~~~~~~

The delay line holds 2,048 samples and is addressed modulo 2,048. Sample
address a is in bank a mod 8 at word (a >> 3) mod 256, and frame f writes
addresses 32f to 32f + 31.

Lane j at tap m of phase q reads the sample o = j + Lq + 64m behind the
newest sample B = 32f + 31. Since Lq + 64m is a multiple of 8, its bank is
(B - o) mod 8 = (B - j) mod 8. B mod 8 is 7 in every frame, so lane j always
reads bank (7 - j) mod 8. At L = 16 lanes j and j + 8 share a bank on
different ports, and no port ever takes two reads in a cycle.

- Port 0 reads word (B >> 3) - (L/8)q - 8m, modulo 256.
- At L = 16 port 1 reads one word lower. At L = 8 port 1 is unused.

The RTL wires lane j to bank (7 - j) mod 8 with no mux between the macro and
its read register. The model keeps the general formula, and the testbench
must check it with its own address model.

After a core reset the core writes zeros to all 256 words of the eight banks
(256 cycles, one word of every bank per cycle) before smp_ready rises, so no
output depends on the memory's power-up contents.

Coefficients
~~~~~~~~~~~~

Set s holds taps h[0] to h[1023] as 512 words, with word w holding h[2w] and
h[2w + 1] as the interface specification, section Coefficient window, gives.
Word w of set s is in coefficient bank w mod 4 at address 128s + (w >> 2).

- Lane j reads coefficient bank (j >> 1) mod 4 and takes tap half j mod 2 of
  the word.
- Port 0 reads address (L/8)q + 8m + 128s.
- At L = 16 port 1 reads that address plus 1. At L = 8 port 1 is unused.

Coefficients have no reset and survive a core reset. They are loaded through
the register port.

Addressing and macro timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One address register per port serves all banks of a kind, and the address
registers are copied at each macro.

The macro's read data appear after the falling edge of its clock, so the
read register at its pins has half a cycle. Only a typical Liberty view of
the macro exists. Timing on the SRAM paths carries a 10% derate, and every
figure that rests on it is an estimate.

The Liberty view limits the slew at the address and mask pins to 0.04 ns,
measured from 10% to 90%, while the cell libraries measure from 20% to 80%.
Each address pin that changes is therefore driven by a chain of three
inverters, and its register holds the inverted address.

- The RTL wrapper puts one inverter at the pin.
- After the floorplan the layout flow adds two stages ahead of it, so that
  the chain from the register is inv_16, clkinv_16 and clkinv_16 at the pin.
  It swaps the register to its x4 size and closes the register, the three
  inverters and their nets to repair, which would otherwise resize them or
  buffer the nets.
- The chains and their registers are fixed beside their pins before global
  placement, the last inverter first.

At L = 16, 20 address pins never change, and they are tied with no register
and no inverter:

- bits 7:6 of both ports of each reorder bank, which uses 64 words,
- bit 0 of port 1 of each delay-line bank, which always reads the even word
  below the odd word of port 0,
- bit 0 of port 1 of each coefficient bank, which always reads the odd word
  above the even word of port 0.

Each tied pin keeps a tie cell of its own beside the pin, closed to repair,
because a buffer behind it would be held to the same slew limit. At L = 8
port 1 of the delay-line and coefficient banks is unused, with csb1 tied high
and all its address pins tied low. wmask0 is tied high, since every write is
a whole word.

The routed run read at most 0.0386 ns at ss_100C_1v60 on the 224 address pins
(204 driven by chains and 20 tied). The pin load comes from the typical view,
so this figure is an estimate. A pin is listed as a timing exception in
the sign-off configuration only where a run shows that no cell meets the
limit there, with the run's figure.

Units
-----

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrapper
modules.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Contents
     - Cells in Synthesis 1 (all units)
   * - Input commutator
     - 1
     - two 32-sample staging buffers, smp handshake, slot write data
     - 3,877
   * - Sequencer
     - 1
     - frame start, schedule counter, frame parity, newest address,
       coefficient set, lane control
     - 249
   * - Delay-line bank
     - 8
     - macro wrapper, local address copy, read registers at the pins
     - 832
   * - Coefficient bank
     - 4
     - macro wrapper, local address copy, read registers at the pins,
       read-back register for the register port
     - 572
   * - Filter lane
     - 16
     - sample transport and Booth-encoded tap, two 16x16 multipliers, two
       carry-save 40-bit accumulators, final add and saturate
     - 40,656
   * - Stride permutation
     - 1
     - two halves of 64 entries of 36-bit flops, read mux and its output
       register, odd-frame swap, fft_tx skid and handshake
     - 8,095
   * - Reverse commutator
     - 1
     - fft_rx input registers and two-entry buffer, reorder wrappers, output
       register and four-entry skid, chn handshake
     - 1,077
   * - Register block
     - 1
     - register port, control and status, coefficient window, crossings
     - 408
   * - Top level
     - 1
     - reset synchronizers
     - 67

Synthesis 1 gave 55,833 cells, 18,885 of them registers, with 0.69 mm2 of
cell area. Placement 1 had 66,083 cells (0.89 mm2) with scan flops, repair
and the SRAM address drivers, and the routed run about 78,000 cells
(1.08 mm2). The requirements plan about 88,000 placed cells and 1.0 mm2 of
cells. The RTL at L = 16 comes to about 79,000 placed cells, so the block is
sized from the measured figures, and the floorplan below works from them. The
locked limit ``cells`` (176,000) is a ceiling at twice the planned size.

Lane pipeline
-------------

Each lane computes one branch at a time. It takes one sample and one tap per
cycle for I and Q, multiplies them and accumulates 16 products. The table
counts register loads from the sequencer's address register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded
   * - 0
     - sequencer address register
   * - 1
     - address copy at each macro
   * - 2
     - macro input register (read data valid after the falling edge)
   * - 3
     - read register placed at the macro pins
   * - 4
     - transport register at the lane, with the tap already Booth-encoded
   * - 5
     - multiply stage 1, partial products reduced to four rows
   * - 6
     - accumulator, loaded with its start value on tap 0 of each branch

Read address to accumulator update is 6 cycles against a limit of 8, so up to
two stages can still be added if placed timing asks for them. An RTL
assertion checks that each accumulator update follows the load of its read
address by at most 8 cycles.

The tap is Booth-encoded (radix 4) ahead of the transport register. Multiply
stage 1 reduces the eight partial products and their negate bits to four
rows, and there is no product register. Each partial product keeps its
inverted sign bit in place of a sign extension, so the rows of one product
add up to the product plus 0x5555_0000.

The accumulators are carry-save, two 40-bit rows each for I and for Q. Each
cycle three full-adder levels reduce the two accumulator rows and the four
product rows to two, so the loop closes in one cycle without a carry chain.
On tap 0 the accumulator starts from a constant instead of its own rows. The
constant is the rounding term 2^14 less 16 times 0x5555_0000, which takes
back the offsets of the 16 products.

After tap 15 three stages follow, each holding its value for 16 cycles until
the next branch ends:

- the first stage adds the two rows in 4-bit pieces and keeps each piece's
  carry-out and, for each bit, whether the bits below it in the piece are all
  one,
- the second stage forms the carries between pieces and bits 39:15 of the sum,
  so no chain is longer than four full adders,
- the third stage saturates to 18 bits and registers the branch value with its
  entry number and half index.

The permutation buffer takes the value in the next cycle.

Stride permutation and reverse commutator
-----------------------------------------

The permutation buffer has two halves of 64 entries of 36 bits.

- Entry k of a half is written only by lane k mod L, so the L write ports are
  clock-gated loads with no write mux.
- A half is sent once it is complete. Pair i (0 to 31) is read through the
  mux as v_i and v_(i+32), swapped when the half holds an odd frame, into a
  register on the mux output.
- From that register the pair goes into output flops at the notch's
  south-facing edge behind a two-entry skid, so fft_tx_ready steers only the
  skid and the port path starts at a flop. fft_tx_last marks pair 31.
- A half is free again once its pair 31 has entered the register on the mux
  output. The next frame's first write to that half comes about 30 cycles
  later, so a frame start never overwrites a pair that is still to be sent.

The FFT returns pair c (0 to 31) as bins r and r + 32, where r is the 5-bit
bit reversal of c. Bin r is written to reorder bank 0 and bin r + 32 to bank
1, at word r of the half that the frame owns. Each bank is double-buffered
by address, so one half fills while the other drains.

- The fft_rx\_ inputs are captured by flops at the pins and fft_rx_ready
  leaves a flop, so up to two pairs can arrive after the block stops taking
  them. A two-entry buffer behind the input registers holds them.
- The reverse commutator counts the pairs it takes and checks fft_rx_last
  against pair 31. A misaligned frame is dropped and never reaches the chn
  port, and the sticky bit RX_DROP is set. The interface specification,
  section FFT return, gives the exact rules for an early and a missing last.
- The channel output reads bank 0 and then bank 1 in natural order, one
  channel per cycle with chn_index. A frame's 64 channels take 64 of its 68
  cycles at L = 16.
- A read takes three cycles to reach the read register at the bank. The chn\_
  outputs leave an output register backed by a four-entry skid, and a read is
  issued only while the output register, the skid and the reads in flight
  hold fewer than five channels. With chn_ready high they hold four, so a
  read is issued in every cycle. When chn_ready falls, the three reads in
  flight and one more fill the skid.

Flow control
------------

Every output leaves a flop placed at its pin, every input is captured by a
flop placed at its pin, and each ready input steers only a skid buffer.
Backpressure travels upstream.

- A held chn_ready fills the reorder halves and drops fft_rx_ready.
- A held fft_tx_ready keeps permutation halves busy, which stops frame
  starts.
- Stopped frames fill the staging buffers and drop smp_ready.

A frame that has started is never stalled, so backpressure acts only at
frame starts. The two staging buffers let the input fill one buffer while the
reserved slots of a frame empty the other.

Resets
------

rst_core_n and rst_reg_n are asserted asynchronously and released through a
two-stage reset synchronizer in their own domain. With test_mode high the
synchronizers are bypassed so that the tester owns the resets. Either domain
can be reset alone, and the interface specification, section Resets, gives
what is seen at the ports.

An asynchronous assertion lands between clock edges, so a register that it
clears must not feed, in the same cycle, a register on that clock that it
leaves running. Each reset therefore reaches the other domain's logic only
through a synchronizer.

- The register domain sees rst_core_n through a reset synchronizer of its
  own followed by a two-flop synchronizer. This view is asserted two or three
  clk_reg cycles after rst_core_n falls and released four cycles after it
  rises. No clk_reg register is cleared by rst_core_n except the reset
  synchronizer's two flops.
- The core reset is asserted with the first of these stages and released two
  clk_core cycles after the view, so the view lies within the core reset at
  both ends. smp_ready rises at most 4 clk_reg cycles plus 270 clk_core
  cycles after rst_core_n rises. The crossing from the view into the core's
  reset synchronizer is bounded to one clk_reg period in the constraints,
  since the view's synchronizer passes an assertion to the register block
  no sooner than that. The view's flops stay by the register block: placed
  at the core reset they drew the clk_reg tree to the core's centre, for
  about 2 mW on the workload.
- The register reset reaches the core as a level (register_alive) through a
  two-flop synchronizer on clk_core, which clears the core's copy of CTRL and
  the core side of a coefficient access synchronously. The last frame can
  start at the fourth clk_core edge after rst_reg_n falls, with one edge
  allowed for the synchronizer to settle.

The run record reset-1 lists the registers that each reset clears and what
they feed, before and after this structure.

Control word
~~~~~~~~~~~~

The core works from its own copy of CTRL, which crosses as one word.

- The register side sends its CTRL value to the core again and again over a
  four-phase request/acknowledge handshake. It holds the word steady while
  the request is high.
- The core synchronizes the request and loads the whole word in one cycle
  when the request arrives, then raises its acknowledge.
- A CTRL write is acknowledged on the register port once a round that began
  after the write has completed, so the core holds the written value. While
  the register side's view of the core reset is asserted the write is
  acknowledged without waiting, and no round runs.
- The word is loaded in a cycle of its own, one clk_reg cycle ahead of the
  request, and has no reset. A register reset therefore never changes it while
  the core may still load it for a request raised before the reset.
- The word takes CTRL as it stood before a write in its load cycle, and a
  register access waits out the cycle in which a round starts. A write is
  thus carried by a round only if it was taken before the round began, so a
  write acknowledged without waiting just before the view's release is held
  by the core before a write that follows its reg_ack.
- The register reset clears the core's copy of CTRL through the core's
  synchronizer of register_alive, two or three clk_core cycles after it is
  asserted.

A core reset alone returns the core's copy to its reset value. The core is
released only after the register side's view, and the first round starts
after that view is released, so the word that the core loads first holds
every write acknowledged until then. Until that round the core keeps
fft_rx_ready low, and ENABLE is low, so neither a returned pair nor a frame
start can act on an older value. A register reset alone clears the copy, and
the rounds that follow the release carry the default value. The register
side's view of the core reset is not cleared by a register reset, so a CTRL
write right after a register reset waits for the core as usual.

The continuous rounds replace a toggle per CTRL write, which a reset of one
domain alone could leave out of step with the other (the design review,
finding R13).

Coefficient accesses
~~~~~~~~~~~~~~~~~~~~

COEF_DATA accesses cross with their own four-phase request/acknowledge
handshake.

- The register side loads the held address, write flag and write data in a
  state of its own, one clk_reg cycle after the access starts, and raises the
  request in the next cycle once the acknowledge of the last access is low.
  A register reset leaves that state at once, so the held fields never load
  from the cleared COEF_ADDR while the core may still serve the request that
  was open at the reset.
- The held address, write data and read data have no reset.
- A request is served only while its synchronized level is still high in the
  access cycle.
- A new request waits until the synchronized acknowledge is low.
- Registers that drive macro chip selects and write enables are reset through
  the synchronized reset, so a reset edge never lands inside a macro access.
- At the grant the core copies the bank bits of the held address. Each
  coefficient bank copies the word read for the register port into a
  read-back register of its own four cycles after the grant, because the way
  to the register block takes a whole cycle. The core takes the word of the
  copied bank and raises its acknowledge five cycles after the grant.
- The register port's input registers have no reset. A request that is held
  through a register reset is taken in the first cycle after the synchronized
  reset releases, so reg_ack can rise at the third clk_reg edge after
  rst_reg_n rises.

An access that is open at a reset of either domain is therefore done in full
with the host's values or not done at all. After a core reset it is done once
the core leaves reset. The core side of the access (its grant delay,
busy flag and acknowledge) is cleared by a reset of either domain, the register
reset through the core's synchronizer of register_alive, which also holds off
the grant while it is low. A request that a register reset dropped is
therefore never acknowledged into the access that follows it, however short
the reset (finding R14 of the design review). The core can still grant the
dropped request in the two or three cycles before that synchronizer falls,
with the held fields unchanged, so the access is then done in full and not
acknowledged.

Core state after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the staging buffers, the running frames, the permutation
buffer, the reverse commutator and all flow control. The core then runs the
delay-line clear, and the first frame after it is frame 0. The FFT engine
must be reset with rst_core_n, which the integration notes ask of the top.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - scan_shift
   * - clk_core
     - 9.4117 ns (106.25 MHz)
     - 40 ns (25 MHz)
   * - clk_reg
     - 25 ns (40 MHz), asynchronous to clk_core
     - 40 ns (25 MHz)

- The modes are func and scan_shift.
- Uncertainty is 0.28 ns for setup and 0.05 ns for hold in both modes.
- Setup and hold are signed off at ss_100C_1v60 with maximum RC and at
  ff_n40C_1v95 with minimum RC, with 5% OCV. tt_025C_1v80 with nominal RC is
  the typical corner.
- SRAM paths carry the further 10% derate of section Memories and bank
  mapping.
- The block is one flat level, so sign-off times it whole and there is no
  timing across a hierarchy to script.
- Port budgets count from the mean clock arrival at the port registers. The
  budgets are in the interface specification, section Ports, and the drivers
  and loads assumed at the ports are in the integration notes.

Clock trees
~~~~~~~~~~~

clk_core enters on the west edge in the middle band. Every path from the pin
to a register or SRAM clock pin passes seven stages, or eight where a tap is
padded:

- the root buffer at the pin, which drives the trunk east along the band
- one trunk repeater, whose net is the spine. It runs on along the band to
  the corridor, past the sink-weighted centre at (1,487, 1,137) um, so that
  the farthest registers of the west column and of the arm lie about as far
  from it (about 2,300 um)
- a rib buffer on the spine for each of 8 regions, at the point of the spine
  nearest the region, driving a node between the spine and the region
- a branch buffer at that node for each sub-region
- a tap buffer at the centre of its own gates and matching buffers for each
  tap
- the clock gate, or a matching buffer for free registers and the SRAM clock
  pins, at the centre of its group
- the leaf buffers, placed beside their gate and each driving one cluster of
  its registers

A gate drives only the leaf buffers of its own registers, so it is copied
when its registers spread beyond one group: at most six leaves, 700 um
across, no leaf farther than 300 um from its pins, and no SRAM across the
group. Gated registers spread widely. One permutation entry's 36 flops span
about 1,180 um, so each entry takes several gates. Each SRAM clock pin gets a
matching buffer and a leaf of its own, since it lies on the macro's edge
away from the registers. Groups are cut by estimated load (0.215 fF/um of
wire and the Liberty pin capacitance), a leaf's to 90 fF and a tap's to 150
fF, and taps are formed by place and load. A tap buffer stands at its own
gates' centre, so that one branch net reaches the taps of a sub-region and
the tap nets stay short. The ribs and branches are sized from clkbuf_4, 8
and 16 toward the slowest delay of their level, the gates from sdlclkp_2
and 4, within 0.32 ns of slew at ss. Once the new cells are legalized, on
the flow's estimate at ss, the gates and leaves are resized toward their
tap's mean, each early tap gets one pad buffer or delay cell and a tap
buffer size that make up its lead, and all are resized toward the mean of
all registers. The leaves are sized on the Liberty tables alone at that
point. Once the clock nets are routed, each leaf that drives registers
takes the smallest of clkbuf_4, clkbuf_8 and clkbuf_16 that keeps its
clock pins within 0.21 ns at ss (0.175 ns for a leaf of registers fixed
beside an SRAM pin or a port), first on the global routes and then on the
extracted detailed routes, where its nets are routed again. That stands
for about 130 ps at tt, within sign-off's 150 ps. The ECO sizes up the
leaves that its raised wire capacitance takes past its own bound. clk_reg has 153 registers in the south band and
gets its tree from the tree builder.

Release 1.1's first tree formed the taps within three classes of their
gates' expected delay, with each tap buffer at its sub-region's centre,
and kept the leaves' table sizes. Its skew was lower, but its tree took
about 7 mW more on the workload, and the ECO level missed the power goal
(runs/tree-2.rst).

We hold the routed trees to these budgets at ss_100C_1v60, on every register
and SRAM clock pin, with parasitics extracted, at both levels.

.. list-table::
   :header-rows: 1

   * - Budget
     - clk_core
     - clk_reg
   * - insertion delay
     - at most 4.0 ns
     - at most 3.0 ns
   * - skew (spread of arrivals)
     - at most 0.40 ns
     - at most 2.5 ns
   * - tree cells (buffers, inverters, delay cells, gate copies)
     - at most 2,500
     -
   * - stages on the longest path
     - at most 8
     -
   * - slew on any net inside the tree
     - at most 0.40 ns
     -

The clk_core budgets come from the depth. Release 1.0 took about 0.44 ns a
stage at ss with the 5% derate, so 8 stages give about 3.5 ns, and the ECO
made release 1.0's tree about 3% later, which leaves 4.0 ns with room at
both levels. The skew budget holds the difference between a gate and its
matching buffer (about 0.06 ns at ss) with the rest of the tree. Slew inside
the tree is held to 0.40 ns so that no stage's delay rests on a slow edge,
and the cell budget is a third of release 1.0's 7,643 buffers and gate
copies (the 288 gates of the RTL are not counted). The clock pin slew at the
typical corner stays within sign-off's 150 ps. The clk_reg budgets are
those of release 1.0: a tenth of its period for skew, and room for the top
to balance the register port's master against it.

The two clocks meet only in the CTRL rounds, the coefficient access
handshake, the status bits and the synchronized resets. Requests,
acknowledges, status bits and resets pass through synchronizer wrappers, and
the words that go with a request are held steady until it is acknowledged.

Scan and clock gating
---------------------

The design has full scan with 17 chains.

- Chains 0 to 15 are on clk_core, and chain 16 is on clk_reg.
- The scan ports stand in the RTL with scan_out tied low. Flops are swapped
  for scan flops after the floorplan, and the chains are stitched by location
  after placement.
- The 16 clk_core chains differ in length by at most 10%. Chain 16 holds every
  clk_reg flop.
- No chain ends on the first stage of a synchronizer, since that flop samples
  an asynchronous signal.

Clock gates are sky130_fd_sc_hd__sdlclkp behind a wrapper. They gate wide
loads such as the permutation buffer's write ports. scan_en drives the scan
enable of every gate and opens it, so the shift reaches every flop.

Floorplan
---------

The outline is an L. Its bounding box has an aspect of 1.3:1 (W:H), and the
notch is the north-east corner, x from 0.6W to W and y from 0.55H to H. The
top places the FFT engine in the notch. Utilization is 55%, counted as
standard cells, taps and macros over the L-shaped core.

Sizes
~~~~~

The outline follows from the areas, and it was fixed at RTL freeze.

- The macros take 14 x 479.78 x 397.5 um = 2.67 mm2.
- Until freeze the standard cells and taps were taken as the synthesized cell
  area times 1.43. At freeze the measured area replaced that estimate once.
  The routed area of route-3, the last layout before freeze, was taken because
  it includes the clock tree and the repair: 1,135,527 um2 of cells and
  65,788 um2 of taps, 1,201,315 um2 in all. The tree and its repair added 26%
  to the placed area there, far more than the 5% that the estimate allowed.
- At 55% the L-shaped core must hold (1.201 + 2.670) / 0.55 = 7.04 mm2.
- The L is W x H less the notch, 0.82 WH. With W = 1.3H this is 1.066 H^2.
- The core is inset from the die by 30 sites (13.8 um) across and 5 rows
  (13.6 um) up and down on every edge, the notch edges too. Height and notch
  corner are rounded up to whole rows (2.72 um) and width to whole sites
  (0.46 um). Solving for the inset L core gives H = 2,599.2 um before
  rounding.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box W x H
     - 3,380.54 x 2,600.32 um (aspect 1.300)
   * - Bounding box area
     - 8,790,486 um2
   * - Notch
     - x from 2,028.60 to 3,380.54 um, y from 1,430.72 to 2,600.32 um
   * - L-shaped die area
     - 7,209,257 um2
   * - L-shaped core area
     - 7,046,288 um2 (rows)
   * - Cells and taps at freeze
     - 1,201,315 um2 (route-3)

The flow computes this outline from the frozen area in its floorplan
settings, and the floorplan check holds the frozen area, with the macros, to
55% of the core within half a point. It also holds the placed utilization at
or below 58% and the routed utilization within 3 points of 55%.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area
     - Utilization
   * - Synthesis 1
     - 55,833
     - 0.69 mm2
     -
   * - Placement 1
     - 66,083
     - 0.89 mm2
     - 54%
   * - route-3, outline before freeze
     - 79,368
     - 1.14 mm2
     - 58.1%
   * - route-4, frozen outline
     - 79,106
     - 1.14 mm2
     - 55.1%
   * - route-5, frozen outline
     - 79,096
     - 1.14 mm2
     - 55.1%

Utilization counts cells, taps and macros over the L-shaped core, and the
cell area leaves out taps, fill and macros. Before freeze the outline was
derived by the same rules from the estimate, with a core of 6.66 mm2.

A rectangle with the notch closed would cover the FFT engine's site in the
hand-off views and give 45% utilization, so it is no fallback. The die is
the L-shaped polygon from the first trial floorplan on, and it is taken
through placement and the early sign-off run. If a tool cannot read the
polygon, that is recorded as a tool fault with what was seen.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 0 to 1,813
     - 0 to 2,600
     - four quad rows of three macros, five bands of lanes, input commutator
       and register block in the south band
   * - Corridor
     - 1,813 to 2,029
     - 0 to 2,600
     - lane outputs toward the permutation buffer, channel data toward the
       south edge, FFT return input registers
   * - South-east arm
     - 2,029 to 3,381
     - 0 to 1,431
     - permutation buffer, reorder banks, channel output stage

The filter is built as four quads. Quad c holds delay-line banks 7 - 2c and
6 - 2c and coefficient bank c, which are exactly the macros that its lanes
read. Lanes 2c and 2c + 1 sit on the port 0 side of the row, and lanes 2c + 8
and 2c + 9 on the port 1 side.

West column
~~~~~~~~~~~

- A row is three macros with channels of 120 um west of the first macro and
  between macros, for the side pins and the wires that cross the rows. That
  is 3 x 479.78 + 3 x 120 = 1,799 um from the core's west edge, which leaves
  a corridor of about 200 um before the notch's west-facing edge.
- Bands of about 190 um separate the rows, with one more band at each of the
  south and north edges. The south band is 60 um taller and the north band
  60 um lower than an even share, because the south band also holds the
  input commutator and the register block. No macro row touches the south or
  north edge, because both long edges carry pins.
- Orientations are R0, MX, MY and R180 only, never rotated, since the
  long-edge pins are on met4. In a row the macros alternate R0 and MY (or MX
  and R180), so that facing side-pin groups share one channel.
- Neighbouring rows turn the same port toward the band between them. An
  inner band therefore holds four lanes and an outer band two.
- The input commutator and the register block sit in the south band, which
  holds only two lanes, and the sample and register pins open into it. The
  middle band keeps its four lanes and the through-wires of the slot write
  data and the lane outputs.
- Cell density in every band must stay at or below 65% after global
  placement.

South-east arm and pins
~~~~~~~~~~~~~~~~~~~~~~~

- The permutation buffer runs along the notch's south-facing edge, from the
  inner corner eastward, under the FFT send pins. The send pins are spread
  over most of that edge, with fft_tx_a and fft_tx_b paired bit by bit, so
  that the buffer's read muxes do not all converge on one stretch of it.
- The two reorder banks sit below it, with port 0 facing up toward the FFT
  return path and port 1 facing down toward the channel output pins on the
  south edge.
- The FFT return pins sit on the lower part of the notch's west-facing edge,
  next to the inner corner, with their input registers in the corridor.
- Samples, the register port, scan, test_mode, clocks and resets are on the
  west edge. The interface specification, section Ports, gives the edge of
  every port.

The corridor gets pipeline registers where the distance asks for one.
Registers added there on the lane outputs come after the accumulator, so they
do not count in the read-to-update latency.

Power and routing
-----------------

- The standard cells have met1 rails.
- Vertical met4 straps run over the standard-cell areas (the bands, the
  channels, the corridor and the arm), one VDD and one VSS strap in every
  54.28 um. Each strap with its via stacks down to the rails takes vertical
  routing tracks, and the corridor at the notch's corner is short of them,
  so the pitch is twice that of the first layouts. The drop is 0.048% on
  VDD and 0.056% on VSS (route-5), against 0.039% and 0.036% at the first
  pitch (route-4).
- Horizontal met5 straps cover the whole L. They are the block's supply pins,
  where the SoC's straps land. They cross the macros and reach the macros'
  met4 vccd1 and vssd1 pins through via4.
- Signals use li1 to met4. met5 carries no signals.

The static IR drop limit is 3% per rail, with 4 mW in each SRAM. In a
hierarchy the drops of the levels add, so the chip's IR budget is shared
between the levels, and this block's share is measured from its met5 supply
pins.

Kit update
----------

After the frozen design signs off, the kit update is taken as an ECO on the
frozen routed database. The level is impatiens_pfb and the ECO level is
impatiens_pfb_eco, with the same limits. The frozen design keeps the
installed kit, so the ECO has real work.

The updated kit is written into the build folder from the installed one by
``scripts/kit_update.py``, and nothing of it is committed.

- The Liberty of each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) has
  the banned cells marked dont_use.
- The flow's layer RC and the extraction rules of the three RC corners have
  the wire capacitance per unit length, coupling and fringe, raised by 15% on
  met1 and by 10% on li1, met2, met3, met4 and met5. Resistance is unchanged.

We read the update as naming only what it lists. The banned set is found in
the installed Liberty: every flop whose drive is 1, scan flops included, found
by its ff group, every cell of the mux4, xor3 and xnor3 families, clkbuf_1 and
clkinv_1. That gives 33 cells in 27 families. buf_1, inv_1, the delay cells
(dlygate, dlymetal, clkdlybuf), the latches and the clock-gate latches
(dlclkp, sdlclkp) stay allowed.

The frozen netlist of release 1.3 (the reset change, run signoff-8) uses
six of the banned cells, 19,241 instances in all. clkbuf_1 and clkinv_1
take buf_1 and inv_1 where they drive no clock net, which have the same
function, pins and footprint, else clkbuf_2 and clkinv_2; in this netlist
none of them drives a clock net. Every other banned cell takes the x2 cell
of its family, which has the same pins and is one site wider.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Instances in the frozen design (run signoff-8)
     - Replaced by
   * - sdfxtp_1
     - 17,126
     - sdfxtp_2
   * - clkbuf_1
     - 1,000
     - buf_1 where it drives no clock net (all 1,000), else clkbuf_2
   * - sedfxtp_1
     - 614
     - sedfxtp_2
   * - sdfrtp_1
     - 429
     - sdfrtp_2
   * - sdfstp_1
     - 41
     - sdfstp_2
   * - clkinv_1
     - 31
     - inv_1 where it drives no clock net (all 31), else clkinv_2

Synthesis used no mux4, xor3 or xnor3, and the design has none of the banned
flops that lack an x2 twin (dfrtn_1, sdfrtn_1, dfbbp_1, sdfbbp_1, edfxtp_1
and edfxbp_1), so no instance needs a decomposition into other cells. The ECO
stops with an error if a banned instance has no allowed twin.

The ECO (``make eco``) runs on the frozen final database that make built.

- Fillers are removed and every banned instance is replaced.
- The 1,121 replaced registers that stood fixed at SRAM pins and ports are
  placed again on the nearest free sites, counting only other fixed cells as
  taken, and fixed again. The legalizer then moves the cells in their way.
  Left to the legalizer alone, these abutting registers went up to 343 um
  away.
- Every net of a replaced or moved cell loses its wires and is routed again
  from an incremental global route.
- Ahead of the repair, each logic cell or register whose output keeps over
  1.0 ns of setup slack at ss, with crosstalk counted on an exact extraction
  with couplings by pairs, takes the smallest allowed size of its kind that
  keeps that slack and keeps the slew at its loads within 1.05 ns, or within
  their present slew where that is higher. The clock tree and its gates,
  cells that drive clock pins, ports or SRAM pins, the repeaters that cut
  the long runs into the SRAM pins and those runs' drivers, hold cells and
  cells whose output is not timed are left alone, no banned cell is
  chosen, and the resized cells' nets are routed again (1,714 cells in run
  signoff-8).
- Slew, capacitance, setup and hold are repaired on wires extracted with the
  raised slow-corner rules, with crosstalk counted and the repair margins of
  the frozen flow.
- Each clk_core leaf buffer whose clock pins read over 0.235 ns at ss on
  the extracted routes (0.205 ns for a clkbuf_4) is sized one step up,
  placed with every other cell held, and its nets are routed again.
- After the repair, on the same extraction, every other driver whose loads
  read over 1.35 ns at ss takes the next allowed size of its kind until they
  read under it, and is placed and routed again with the leaves (7 drivers
  in run signoff-8).
- Antennas are repaired with diodes, the fillers go back, and the flow's
  final report and GDS steps run on the updated kit's Liberty and layer RC.

The outline, macros, pins and grid stay frozen. Sign-off's frozen check holds
ports, pins, pin order and outline, and the project's floorplan check holds
the SRAMs' places and every supply shape to the frozen layout. The ECO
netlist is proved equivalent to the frozen netlist and to the RTL.
