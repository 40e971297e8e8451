Interface
=========

impatiens-pfb takes complex samples from the front end, filters them in a
64-branch polyphase filter, sends each frame of branch outputs to the FFT
engine in the block's notch and puts the returned bins back into channel order.
This document gives what is seen at the ports and through the register port.
The function itself (the filter, the frame schedule and the numerics) is in the
specification (Plan, sections Signal processing and Frame schedule).

Ports
-----

Bit 0 is the least significant bit of every bus. I/Q words carry I in the upper
half and Q in the lower half, both in two's complement.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Budget (in, out)
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - west
     -
     - core clock, 106.25 MHz
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - west
     -
     - core reset, low active
   * - clk_reg
     - in
     - 1
     -
     - west
     -
     - register clock, 40 MHz, asynchronous to clk_core
   * - rst_reg_n
     - in
     - 1
     - asynchronous
     - west
     -
     - register reset, low active
   * - smp_valid
     - in
     - 1
     - clk_core
     - west
     - 5.1 ns
     - a sample is offered
   * - smp_data
     - in
     - 32
     - clk_core
     - west
     - 5.1 ns
     - sample, I in 31:16, Q in 15:0
   * - smp_ready
     - out
     - 1
     - clk_core
     - west
     - 5.1 ns
     - the block takes a sample
   * - reg_req
     - in
     - 1
     - clk_reg
     - west
     - 12.5 ns
     - register access request
   * - reg_write
     - in
     - 1
     - clk_reg
     - west
     - 12.5 ns
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - clk_reg
     - west
     - 12.5 ns
     - register address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - west
     - 12.5 ns
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - west
     - 12.5 ns
     - access done, high for one cycle
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - west
     - 12.5 ns
     - read data, valid while reg_ack is high
   * - fft_tx_valid
     - out
     - 1
     - clk_core
     - notch, south-facing
     - 3.3 ns
     - a butterfly pair is offered
   * - fft_tx_last
     - out
     - 1
     - clk_core
     - notch, south-facing
     - 3.3 ns
     - the pair is pair 31 of its frame
   * - fft_tx_a
     - out
     - 36
     - clk_core
     - notch, south-facing
     - 3.3 ns
     - first branch output of the pair, I in 35:18, Q in 17:0
   * - fft_tx_b
     - out
     - 36
     - clk_core
     - notch, south-facing
     - 3.3 ns
     - second branch output of the pair
   * - fft_tx_ready
     - in
     - 1
     - clk_core
     - notch, south-facing
     - 3.3 ns
     - the FFT takes the pair
   * - fft_rx_valid
     - in
     - 1
     - clk_core
     - notch, west-facing
     - 3.3 ns
     - a pair of bins is offered
   * - fft_rx_last
     - in
     - 1
     - clk_core
     - notch, west-facing
     - 3.3 ns
     - the pair is pair 31 of its frame
   * - fft_rx_a
     - in
     - 32
     - clk_core
     - notch, west-facing
     - 3.3 ns
     - bin r, I in 31:16, Q in 15:0
   * - fft_rx_b
     - in
     - 32
     - clk_core
     - notch, west-facing
     - 3.3 ns
     - bin r + 32
   * - fft_rx_ready
     - out
     - 1
     - clk_core
     - notch, west-facing
     - 3.3 ns
     - the block takes the pair
   * - chn_valid
     - out
     - 1
     - clk_core
     - south
     - 4.2 ns
     - a channel sample is offered
   * - chn_index
     - out
     - 6
     - clk_core
     - south
     - 4.2 ns
     - channel number, 0 to 63
   * - chn_data
     - out
     - 32
     - clk_core
     - south
     - 4.2 ns
     - channel sample (the FFT's bin), I in 31:16, Q in 15:0
   * - chn_ready
     - in
     - 1
     - clk_core
     - south
     - 4.2 ns
     - the consumer takes the sample
   * - scan_en
     - in
     - 1
     - both
     - west
     - 10 ns (scan_shift)
     - shift enable, also opens every clock gate
   * - test_mode
     - in
     - 1
     - static
     - west
     -
     - the tester owns both resets, synchronizers bypassed
   * - scan_in
     - in
     - 17
     - both
     - west
     - 10 ns (scan_shift)
     - chains 0 to 15 on clk_core, chain 16 on clk_reg
   * - scan_out
     - out
     - 17
     - both
     - west
     - 10 ns (scan_shift)
     - chain outputs, low until chains are stitched

Every output leaves a flip-flop and every input is captured by a flip-flop, so
no port has a combinational path to another port. test_mode and scan_en are
held low in functional operation.

Streaming ports
---------------

The smp\_, fft_tx\_, fft_rx\_ and chn\_ ports use valid/ready. A transfer takes
place at the rising edge of clk_core at which both valid and ready are high.

- The block never withdraws an output transfer: once it raises fft_tx_valid or
  chn_valid, that signal and the data stay unchanged until the transfer.
- The block accepts input valid that rises and falls at any time. A source that
  drops valid before its transfer has offered nothing.
- The block's ready outputs may rise and fall whether or not valid is high.
- While the logic behind a port is in reset, its ready or valid output is low,
  so nothing is transferred.

Samples
~~~~~~~

The n-th sample accepted after the core leaves reset is sample n, n = 0, 1, ...
Frame f holds samples 32f to 32f + 31. smp_ready is low while the core is in
reset and during the delay-line clear that follows it (256 cycles plus the
reset synchronizer). After that it is high while a staging buffer has room.
At full rate the block takes 32 samples per frame time (68 cycles at L = 16),
so a source that offers a sample in every cycle sees smp_ready low about half
the time.

FFT send
~~~~~~~~

Each frame is sent as 32 pairs, pair i = 0 to 31, in order. For an even frame
fft_tx_a carries branch output v_i and fft_tx_b carries v_(i+32). For an odd
frame the two are exchanged: fft_tx_a carries v_(i+32) and fft_tx_b carries v_i
(the half-frame circular shift). fft_tx_last is high with pair 31 and low with
every other pair. Frames are sent in frame order, with no gaps in the frame
count: every frame that starts is sent.
Within a frame the pairs leave one per cycle while fft_tx_ready is high. A
frame that is complete when pair 31 of the frame before is taken offers its
pair 0 in the next cycle, so frames follow each other without a gap.

FFT return
~~~~~~~~~~

The FFT returns each frame as 32 pairs, pair c = 0 to 31 in order, with
fft_rx_a = bin r and fft_rx_b = bin r + 32, where r is the 5-bit bit reversal
of c. fft_rx_last is high with pair 31 only. The block counts the pairs it
takes.

- A pair with fft_rx_last high and a count other than 31 ends the frame early.
  The frame is dropped and the next pair is pair 0 of a new frame.
- A pair 31 with fft_rx_last low is a missing last. The frame is dropped, and
  the block then takes and discards pairs up to and including the next pair
  with fft_rx_last high. The pair after that is pair 0 of a new frame.
- A dropped frame never reaches the chn\_ port and sets the sticky status bit
  RX_DROP. RX_DROP is set when the offending pair is written to a reorder half,
  which waits while both halves hold frames for the chn\_ port.
- fft_rx_ready is low while the core is in reset, until the core holds its copy
  of CTRL after the reset, and while both halves of the reorder banks hold frames
  that wait for the chn\_ port.

Channel output
~~~~~~~~~~~~~~

Each returned frame that is not dropped leaves as 64 transfers with chn_index
0, 1, ... 63 in order, and chn_data = bin chn_index of that frame. Frames leave
in the order in which they were returned. One channel leaves per cycle while
chn_ready is high.

Backpressure
~~~~~~~~~~~~

A held chn_ready fills the reorder halves and drops fft_rx_ready. A held
fft_tx_ready keeps permutation halves busy, which stops frame starts, and the
staging buffers then fill and drop smp_ready. No data are lost or repeated on
any streaming port whatever the pattern of ready and valid.

Register port
-------------

The register port runs on clk_reg. The host raises reg_req with reg_write,
reg_addr and (for a write) reg_wdata, and holds all four unchanged until it
samples reg_ack high. reg_ack is high for exactly one cycle per access. The
access completes at the rising edge of clk_reg at which reg_req and reg_ack are
both high, and for a read reg_rdata is valid in that cycle. reg_rdata holds its
value until the next read completes or a register reset clears it to 0. The host may start its next access in the
cycle after reg_ack, by keeping reg_req high with new fields, or drop reg_req.
reg_ack is never high while reg_req is low.

While the register domain is in reset, reg_ack is low and no access is taken.
Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - 0 ENABLE
     - RW
     - 0
     - frames may start
   * - 0x00
     - CTRL
     - 1 COEF_SET
     - RW
     - 0
     - prototype set for frames that start from now on
   * - 0x00
     - CTRL
     - 2 DROP_CLEAR
     - RW
     - 0
     - while 1, RX_DROP is held at 0
   * - 0x01
     - STATUS
     - 0 CORE_READY
     - RO
     - 0
     - the core is out of reset and the delay line is cleared
   * - 0x01
     - STATUS
     - 1 RX_DROP
     - RO
     - 0
     - a returned frame was dropped (sticky)
   * - 0x02
     - COEF_ADDR
     - 8:0 WORD, 9 SET
     - RW
     - 0
     - coefficient word for the next COEF_DATA access
   * - 0x03
     - COEF_DATA
     - 31:0
     - RW
     - none
     - the coefficient word at COEF_ADDR

Bits not listed read as 0 and are ignored on writes. Other addresses read as 0,
ignore writes, and are acknowledged like CTRL.

CTRL and the core
~~~~~~~~~~~~~~~~~

The core works from its own copy of CTRL. The register domain sends its CTRL
value to the core again and again over a request/acknowledge handshake, so the
copy follows the register within one round of that handshake.

- A CTRL write is acknowledged only once the core holds the written value. A
  frame that starts after reg_ack of the write therefore uses the new ENABLE
  and COEF_SET. A frame that starts before reg_req of the write rises uses the
  old ones. For a frame that starts in between either holds, and the sets of
  consecutive frames change at most once for each write.
- While the core is in reset, a CTRL write is acknowledged without waiting,
  and the core takes the value when it leaves reset. The register domain
  decides this from its own view of the core reset (see Resets), which lies
  within the core reset.
- Frame starts are not seen at the ports. Two consequences can be checked
  there. A frame whose sample 32f + 31 is accepted after reg_ack of a CTRL
  write uses the new value. A frame whose first fft_tx pair is sent before
  reg_req of the write rises used the old one.
- A frame uses the coefficient set that the core's copy holds when the frame
  starts, for all of its taps.
- A frame starts only if ENABLE is 1 at its start. Clearing ENABLE never cuts
  a frame that has started: it is computed and sent in full.
- The status bits reach the register domain through synchronizers, so a read
  of STATUS shows the core's state of a few cycles earlier.

Coefficient window
~~~~~~~~~~~~~~~~~~

Set s (0 or 1) holds 1,024 taps h[0] to h[1023] of a prototype filter, two taps
per word: word w (0 to 511) holds h[2w] in bits 15:0 and h[2w+1] in bits 31:16.
A COEF_DATA write stores the word at COEF_ADDR, and a read returns it. After
each COEF_DATA access COEF_ADDR increments by 1, from 0x3FF to 0x000.

- A COEF_DATA access waits for the core. It takes the coefficient memories
  in a cycle that is not a compute cycle of a running frame, so it waits at
  most 1,024/L core cycles for such a cycle, whether or not samples flow.
  reg_ack follows reg_req by at most 12 clk_reg cycles plus 1,024/L + 8 clk_core
  cycles while the core is out of reset.
- A COEF_DATA access that arrives while the core is in reset waits until the
  core leaves reset. Coefficients survive a core reset.
- A coefficient write to the set that a running frame uses may reach that
  frame's later taps or not, and the order is free. Hosts load the set that is
  not in use and then switch COEF_SET.
- Coefficient memories have no reset. A set must be written before a frame
  uses it.

Accesses that meet
~~~~~~~~~~~~~~~~~~

- Register accesses are one at a time, since the host waits for reg_ack.
- A coefficient access and the lanes never use one memory port in the same
  cycle: the access waits for a free cycle. Running frames are never delayed by
  it.
- A CTRL write against a pending frame start: see CTRL and the core above.
- A COEF_SET switch takes effect at frame starts only.

Resets
------

rst_core_n and rst_reg_n are asserted asynchronously. rst_reg_n is released
through a two-stage reset synchronizer on clk_reg. rst_core_n also reaches the
register domain, through a two-stage reset synchronizer and a two-flop
synchronizer on clk_reg, so this view of the core reset is asserted two or three
clk_reg cycles after rst_core_n falls and released four cycles after it rises.
The core is released through a two-stage reset synchronizer on clk_core only
after this view, so the view lies within the core reset at both ends. A reset
pulse of any width resets its domain, a pulse shorter than one clock cycle too.
With test_mode high the synchronizers are bypassed and the ports reset the
domains directly.

Core reset alone
~~~~~~~~~~~~~~~~

- The core domain is emptied at once: staging buffers, running frames, the
  permutation buffer, the reverse commutator and all flow control. smp_ready,
  fft_tx_valid, fft_rx_ready and chn_valid go low with the reset. Whatever was
  in flight is lost, and pairs held by the FFT at that time must not return
  (the integration notes ask the top to reset the FFT engine with rst_core_n).
- After release the core clears the delay line (256 cycles) and then raises
  smp_ready. Sample numbering starts again at sample 0 and the first frame is
  frame 0, an even frame.
- The register values and the coefficients are kept. The core's copy of CTRL
  returns to its reset value. The register domain starts no handshake round
  while its view of the core reset is asserted, and the core loads its copy in
  the first round after that, before it raises fft_rx_ready or starts a frame.
  This copy holds every CTRL write acknowledged until then, so a block that was
  enabled resumes without a new CTRL write.
- RX_DROP is cleared.
- A COEF_DATA access that is open at the reset is done in full with the host's
  address and data after the core leaves reset, and then acknowledged. An
  access that the core finished before the reset may instead be acknowledged
  within three clk_reg cycles after rst_core_n falls.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

- The registers return to their reset values, so ENABLE is 0. The core takes
  the register reset through a two-flop synchronizer on clk_core and clears its
  copy of CTRL on a clock edge. No frame starts from the fifth rising edge of
  clk_core after rst_reg_n falls, so a frame whose sample 32f + 31 is accepted
  at the fourth such edge or later is not sent. A frame that has started is
  finished and sent, and the samples, the FFT return and the channel output
  keep flowing.
- RX_DROP and CORE_READY are the core's and are kept. STATUS reads them as 0
  during the reset and for a few cycles after it.
- reg_ack is low during the reset and a request in the first cycle after it
  is taken normally.
- A COEF_DATA access that is open at the reset is either done in full with the
  host's address and data or not done at all. It is not acknowledged.

Latency bounds
--------------

.. list-table::
   :header-rows: 1

   * - What
     - Bound
   * - reg_ack after reg_req, CTRL, STATUS, COEF_ADDR and unmapped addresses
     - 12 clk_reg cycles plus 8 clk_core cycles
   * - reg_ack after reg_req, COEF_DATA, core out of reset
     - 12 clk_reg cycles plus 1,024/L + 8 clk_core cycles
   * - smp_ready after rst_core_n rises
     - 4 clk_reg cycles plus 270 clk_core cycles
   * - last frame start after rst_reg_n falls
     - before the fifth rising edge of clk_core
   * - reg_ack possible after rst_reg_n rises
     - 3 clk_reg cycles
