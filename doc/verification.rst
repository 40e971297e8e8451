Verification
============

What checks the function of impatiens-pfb, and what those checks leave
open. The coverage and mutant figures come from sign-off run signoff-7, on
the RTL of the reset change (runs/reset-1.rst).

Testbench
---------

One self-checking testbench drives the block at its ports and compares
what comes out with its own model of the filter bank and the reverse
commutator (the package pfb_model). It does not reach inside the block.
It runs eleven times, once for each of these plusargs: workload,
backpressure with seeds 1 and 2, coefficients, resets, reset_sweep,
control_reset, ctrl_at_resets, register_reset_bound, fft_return and frames.
A run passes when its last line is BENCH PASS.

- ctrl_at_resets writes CTRL around each reset: DROP_CLEAR in the first
  three clk_reg cycles after a register reset and in the first one after a
  core reset, then cleared, and a CTRL write during a core reset. STATUS
  must then show whether the core held each written value.
- register_reset_bound places the last sample of a lone frame at each
  clk_core edge from -10 to +10 around the fall of rst_reg_n. A frame whose
  last sample is accepted at the fourth edge or later must not be sent, and
  one whose first pair left before the fall must be sent in full. Since a
  frame starts at least two edges after its last sample, a register reset
  that reached the core two edges later than the RTL does would still pass.

- The sign-off command builds the bench in its own simulator and runs all
  eleven (checks bench, coverage, mutants), and runs them again on the
  synthesized and the routed netlists (check gatesim).
- ``make bench-sim`` runs the same eleven in the project's four-state
  simulator, and ``make bench-l8`` runs them on a top with eight lanes
  (132 cycles a frame).
- ``make bench-xcheck`` is a short four-state run in which no control
  output may be unknown once both resets have acted. ``make
  bench-xcheck-fault`` runs it on a top with one output left undriven, and
  passes only if the check then fails.

The RTL also holds three assertions on the lanes: every accumulator update
follows a read address load within 8 cycles, every load is followed by an
update, and all lanes accumulate in the same cycles. They act in the
simulators' runs. Sign-off draws and runs its mutants without them.

Coverage
--------

The eleven runs together reach 100% of the RTL's lines and 99.6% of its
branches, 236 of 237 (sign-off's coverage check in run signoff-7, limits 90%
and 90%). The branch not taken is the wait in ACCESS_START for a low
acknowledge of the last access, which no run reaches. The check runs in
CI on every landing.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 in the
control logic. The bench catches 30 of 30 and 18 of 20 (limits 85% and
70%, run signoff-7). The check set aside 24 draws by its own rule and drew others in their
place, each set-aside one changing only an SRAM's idle pins, unused reads or
order of words, or scan mode, and it proved one draw equivalent. Two
control mutants survive::

   survivor 100 (control): rtl/pfb_filter_lane.sv:252: g_lane[7].u_lane.rows_valid stuck at 1
     in 'rows_valid && rows_last', in the logic of g_lane[7].u_lane.sum_ready
   survivor 106 (control): rtl/pfb_filter_lane.sv:241: g_lane[2].u_lane.transport_valid is never reset

The check's proof did not show either of them equivalent. By reading the
RTL, neither can change a port:

- ``rows_last`` follows the sequencer's tap count, which reaches its last
  tap only while a frame is computed, when ``rows_valid`` is high anyway.
  Only a core reset that falls within a few cycles of a branch's last tap
  leaves a last flag in the pipeline, which has no reset. Mutant 100 then
  lets the lane load one entry of the frame buffer after the reset.
- Mutant 106 keeps lane 2's ``transport_valid`` over a core reset, so the
  lane accumulates one cycle after the release, and with a last flag in
  the pipeline it also loads one entry of the frame buffer.
- A core reset starts the delay-line clear, which lasts 256 cycles, and no
  half of the frame buffer is sent before a frame has written all 64 of its
  entries. Every entry that such a load touches is written again before it
  can reach the FFT port, and the lane's accumulator restarts at each
  branch's first tap.

So a test at the ports cannot catch them, and the testbench may not look
inside the block. The assertion that all lanes accumulate in the same
cycles would flag mutant 106 after a core reset during a frame, but the
check runs without assertions. This reading has not been proved.

Checks of the netlists
----------------------

- Equivalence: the synthesized netlist and the routed and filled layout's
  netlist are each proved equal to the RTL, with scan_en held at 0 (``make
  equivalence_synth``, ``make equivalence_layout``). ``make
  equivalence_bad`` swaps one gate and passes only if the proof then fails.
- Scan: ``make scan_shift_sim`` shifts a pattern through each of the 17
  chains of the routed netlist in the four-state simulator, with zero-delay
  cells, and checks every chain's length and the pattern at scan_out.
  ``make scan_shift_sim_bad`` swaps two connections of one chain and passes
  only if that chain alone then fails. CI runs both on the routed stage,
  which differs from the final netlist only by fill cells.
- The ECO level: its final netlist is proved equal to the RTL (``make
  equivalence_eco``) and to the frozen level's final netlist (``make
  equivalence_eco_frozen``), and ``make equivalence_eco_frozen_bad`` swaps
  one gate of the ECO netlist and passes only if that proof then fails.
  The scan shift simulation runs on the ECO's final netlist too, where every
  flop of drive 1 has been replaced by the x2 cell of its family. Sign-off's gate simulation runs the testbench
  on the ECO's final netlist. The bad chain of ``scan_shift_sim_bad`` is
  tried on the frozen level only, since the trace and the bench are the same.
