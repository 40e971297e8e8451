Reset 1: the register reset's assertion into the core, and CTRL writes around resets
=====================================================================================

Two faults sat in the reset structure and the register block, at L = 16 and
L = 8. Both were mended in the RTL, and both levels were laid out again from
it: the frozen level by its flow, the ECO level by the kit update's ECO on
that database. This record holds the cause and the change, the register
listing by reset before and after it, the bench runs, and the layout trials
that followed.

The register reset's assertion into the core
--------------------------------------------

rst_reg_n entered the core through u_control_reset, a reset synchronizer
whose clear is asynchronous, so control_reset_n fell at any point of the
clk_core cycle. It cleared the core's copy of CTRL and the core side of a
coefficient access, and in the same cycle those registers fed sequencer
registers that only the core reset clears: ENABLE into running, in_slots,
frame, frame_start and the rest of a frame start, and the pending access into
the grant, the coefficient select and write flags and the access's address
and data. A fall inside the setup window of an edge could split a frame start
(a stride permutation half reserved for a frame that never runs, which stops
all frame starts until a core reset) or a coefficient write (the grant taken
with the lanes' address and the last access's data, so word 1 overwritten
while word 257 was written).

The register reset now reaches the core as a level, register_alive, a
clk_reg register that the register reset clears, through a two-flop
synchronizer on clk_core. It clears the copy of CTRL and the access side on a
clock edge and holds off the grant while it is low. The control word has no
reset and loads in a cycle of its own, one clk_reg cycle ahead of its
request, so a register reset never changes it while the core may still load
it. The interface specification now bounds the last frame start: none from
the fifth rising edge of clk_core after rst_reg_n falls (two synchronizer
edges, one for the clear, one for the sequencer, and one for the first stage
to settle).

The same pattern was looked for at every asynchronously asserted reset with
``scripts/reset_domains.py``, which elaborates the RTL with Yosys and lists,
for each clock, the registers that each asynchronous reset clears and every
one-cycle path from them into a register of another reset group or without
reset. Its listings are runs/reset-1-before.txt (RTL of commit c5fe50b) and
runs/reset-1-after.txt (RTL of commit 8c055a0)::

   before  clk_core  reset control_reset_n: 9 registers, 14 bits
                     reset core_reset_n: 230 registers, 549 bits
                     edges into registers of another reset net: 20
           clk_reg   edges into registers of another reset net: 0
   after   clk_core  reset core_reset_n: 241 registers, 565 bits
                     edges into registers of another reset net: 0
           clk_reg   edges into registers of another reset net: 0

Of the 20 edges before, 18 ran from core_control, access_ack, access_busy and
the access request's synchronizer into sequencer registers and one into
u_reverse.rx_drop; the other two ran from the sequencer's access_grant back
into access_busy and grant_delay, which the core reset clears together with
the sequencer. Paths into registers without reset remain (153 on clk_core,
7 on clk_reg): data registers loaded under an enable, whose content after a
reset the design does not use, the held coefficient access and control word,
which load only in a state or cycle of their own, and the SRAM macros'
inputs, whose chip selects and write enables the core reset clears together
with the lanes. The listing judges structure only; the argument for each of
these is in the plan, section Resets, and was not checked by a tool.

CTRL writes acknowledged before the core holds them
---------------------------------------------------

A CTRL write waited for a fresh round only while core_alive_sync was 1, and
was acknowledged at once while it was 0. That view of the core reset differed
from the core's own in three windows: (a) the register reset cleared
u_core_alive_sync, so for two clk_reg cycles after every register reset it
read 0 while the core ran; (b) after a core reset the core ran for about two
clk_reg cycles before core_alive_sync rose; (c) a round that started during a
core reset, before a write, was loaded by the core when it left reset, so the
core held the older word for about 16 cycles.

The register domain now sees rst_core_n through a reset synchronizer of its
own and a plain two-flop synchronizer (u_core_reset_catch,
u_core_reset_reg_sync), which neither reset of the register block clears and
whose assertion reaches the register block's logic only on a clock edge. The
core reset is asserted with the first and released only after the second, so
this view lies within the core reset at both ends. No round runs while the
view reads "in reset", a round takes CTRL as it stood before a write in its
load cycle, and the core raises fft_rx_ready only once it holds the first
round's word. smp_ready after rst_core_n rises is now bounded by 4 clk_reg
plus 270 clk_core cycles (it was 270 clk_core cycles).

Bench
-----

New runs, each at the ports:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - RTL before the change (c5fe50b)
     - RTL after it
   * - ctrl_at_resets, case (a)
     - 96 register-reset pulses of 0.6 to 24 ns, DROP_CLEAR written in the
       first, second or third clk_reg cycle after, then cleared; STATUS 0x1
     - fails: 32 of 96 read 0x3 (every cycle-3 case)
     - passes
   * - ctrl_at_resets, case (b)
     - 24 core-reset pulses of 3 to 9 cycles, DROP_CLEAR written in the
       first clk_reg cycle after, then cleared, a returned frame ending on
       pair 0 offered from the release; STATUS 0x1
     - fails: 19 of 24 read 0x3 (in a run of its own)
     - passes
   * - ctrl_at_resets, case (c)
     - 33 trials, CTRL cleared 6 to 16 clk_reg cycles into a core reset and
       acknowledged within 3 cycles, a frame ending on pair 0 to 2 offered at
       the release; STATUS 0x3
     - fails: every trial reads 0x1 (in a run of its own)
     - passes
   * - register_reset_bound
     - the last sample of a lone frame swept over -10 to +10 clk_core edges
       from the fall of rst_reg_n, at three phases and three widths: no frame
       whose last sample is accepted at edge 4 or later is sent, and one whose
       first pair left before the fall is sent in full
     - passes (frames held from edge -1)
     - passes: frames sent up to edge 1 and held from edge 2, two edges
       inside the bound

The bench runs were made in Verilator (``make bench-verilator``), in the
four-state simulator (``make bench-sim``), at L = 8 (``make bench-l8``), and
with the four-state check and its fault (``make bench-xcheck``, ``make
bench-xcheck-fault``); all passed on the RTL of commit 8c055a0, eleven runs
each. The bad designs for register_reset_bound were scratch copies of that
RTL outside the repository:

.. list-table::
   :header-rows: 1

   * - Copy
     - register_reset_bound
   * - three more flip-flops in the register reset's synchronizer in the core
     - fails: a frame whose last sample came at edge 4 was sent
   * - ENABLE not cleared by the register reset
     - fails (20 errors, a frame sent with its last sample at edge 7)
   * - one or two more flip-flops
     - passes (frames sent up to edges 2 and 3): a frame starts at least
       two edges after its last sample, so the port check cannot see a
       delay of two edges, although with two the last start is at the
       fifth edge, past the bound

Two existing checks changed. The smp_ready check and the COEF_DATA latency
reference now allow 4 clk_reg plus 270 clk_core cycles after rst_core_n
rises. The read check of reset_sweep also takes the value of a COEF_DATA write
that the register reset cut just before: the core may now grant such a
write in the two or three cycles before the reset reaches it, the write is
then done in full, which the interface specification allows, and the old
check failed on the read of that word (word 445, value ba60c893, cut
240.54 ns into the access). The first RTL of the change, without the hold-off
of an access in a round's start cycle, failed case (b): the round after the
view's release carried the second write, so the core never held DROP_CLEAR
= 1.

Layout trials
-------------

Each trial ran ``make`` at 8 threads from a copy of the tree with its own
build folder; figures are the project's crosstalk analysis (``make
crosstalk``, ``make crosstalk_eco``, ``make crosstalk_through``) and sign-off
runs of the timing and power groups alone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold with crosstalk, frozen and ECO (ns)
     - Power frozen / ECO (mW)
     - Decision
   * - F1
     - the flow of release 1.2 on the new RTL (before the hold-off in a
       round's start cycle)
     - -1.157 / +0.054 frozen, 116 ends; ECO not built
     - not read
     - the worst end is the view's crossing into u_core_reset: 19 repair
       buffers over 1.8 mm, 10.95 ns against one clk_core period; the
       routed repair read -1.449 ns and a total of -108.8 ns in its sampled
       extraction and gained nothing in two rounds
   * - F2
     - the view placed at the core reset's gate; routed repair with exact
       extraction and couplings by pairs, rounds kept for any gain
     - +0.460 / +0.046; +0.479 / +0.056
     - 264.65 / 272.32
     - over the power goal; 1 victim through the repeaters (frozen)
   * - F3
     - F2 on the final RTL (commit e5b6e9a)
     - +0.419 / -0.029 frozen
     - 264.59 / 272.02
     - hold with crosstalk and power missed; the view's flops drew the
       clk_reg tree to the core's centre (13 more clk_reg buffers)
   * - F3a, F3b
     - F3 without keeping rounds for any gain; F3 with power recovery after
       the routed repair
     - +0.475 / -0.025; +0.418 / -0.029 frozen
     - not read
     - rejected; the recovery after the repair resized 11 cells
   * - F4
     - the view left by the register block, its crossing bounded to one
       clk_reg period in the constraints
     - +0.593 / +0.055; +0.438 / +0.080
     - 262.65 / 269.98
     - ECO clock pin slew 152.93 ps at tt on the 5 registers of
       clock_gate_97_5_leaf_0 (clkbuf_4), limit 150 ps; victims through
       the repeaters 5 frozen, 2 ECO
   * - F4h
     - F4 with a hold margin of 0.1 ns in the routed repair
     - +0.369 / +0.076; +0.418 / +0.087
     - 262.80 / 270.13
     - rejected
   * - F5
     - F4 with power recovery from 0.6 ns of slack
     - stopped
     - not read
     - 491 cells resized against 490, so no gain
   * - F6b
     - F4 with the ECO's leaf step (clock pin slew at ss over 0.235 ns)
     - F4's; +0.438 / +0.080
     - 262.65 / 269.99
     - the step read the timer without the extracted parasitics and sized
       two leaves up that sign-off did not flag; 152.93 ps remained
   * - F6
     - F4 with the frozen leaves sized to 0.21 ns at ss, and F6b's step
     - +0.321 / +0.019; ECO not read
     - 262.20 / 269.60
     - 152.36 ps remained; victims through the repeaters 1 frozen
   * - F7
     - F6 with the step's bound at 0.22 ns
     - ECO +0.413 / -0.126
     - not read
     - rejected: 104 leaves sized up on the same stale reading
   * - F8
     - F6 with the step reading the extracted parasitics (written and read
       as SPEF), bound 0.235 ns
     - ECO +0.575 / +0.028
     - 262.20 / 269.60
     - the same 9 leaves; sign-off read clock_gate_97_5_leaf_0 at 0.251 ns
       at ss where this session read 0.219 ns (1.14 times; no leaf of
       another size over 1.12), and 152.36 ps remained
   * - F9
     - F8 with a bound of 0.205 ns for a clkbuf_4 leaf
     - ECO +0.575 / +0.028
     - 262.20 / 269.71
     - kept (commit 7caa702): 65 leaves sized up; the ECO level passes
       sign-off's clock, slack, electrical and power checks; victims
       through the repeaters 1 frozen, 2 ECO
   * - F10
     - F9 with the view's flops placed by u_register_reset (commit
       f7d70e1), after the first clean-checkout run of F9 stopped at the
       project's clock check: the placer had put the view by the rst_core_n
       pin, 1.9 mm from the register block, and clk_reg's insertion delay
       at ss read 3.844 ns against the plan's 3.0 ns
     - -0.512 / +0.043; -0.981 / +0.036
     - see run signoff-7
     - kept: clk_reg 1.554 ns; clk_core insertion delay 4.129 ns at ss
       against 4.0, setup with crosstalk negative at both levels (57 ends
       frozen, the worst scan_out[7] from a coefficient bank's access word
       and the coefficient write data into bank 3) and 5 victims through the
       repeaters at each level, all listed in signoff/pending; no further
       layout was run

Run signoff-7
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 8af8a3b, the flow of F10. It stopped once at the frozen level's
report step when the disk filled (the trial folders had used it up), and was
resumed in the same checkout with the same command; the steps before it
kept their results, and it redid the report step and went on. The trials'
figures were reproduced: setup with crosstalk -0.512 and -0.981 ns, hold
with crosstalk +0.043 and +0.036 ns, victims through the repeaters 5 and 5.

::

   SIGNOFF PASS impatiens_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL impatiens_pfb_eco (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup slack in func at ss / tt / ff (sign-off)
     - +0.924 / +2.519 / +3.046 ns
     - +0.538 / +2.436 / +2.970 ns
   * - hold slack in func at ss / tt / ff (sign-off)
     - +0.428 / +0.187 / +0.093 ns
     - +0.323 / +0.132 / +0.075 ns
   * - power on the workload at tt (goal at most 270 mW)
     - 262.86 mW
     - 270.27 mW, missed by 0.27 mW (43.42 mW of clock), listed in signoff/pending
   * - clock pin slew at tt (at most 150 ps)
     - 136.9 ps
     - 148.1 ps
   * - clk_core insertion delay and skew at ss (project's check); clk_reg
       insertion delay
     - 4.129 and 0.773 ns; 1.554 ns
     - 4.339 and 0.856 ns; 1.601 ns
   * - utilization of the L-shaped core (project's check), cell area
     - 53.4%, 1,018,522 um2
     - 53.7%, 1,044,205 um2
   * - worst SRAM address pin slew at ss (at most 0.04 ns)
     - 0.0379 ns
     - 0.0382 ns

The ECO level missed the power goal by 0.27 mW: trial F9 had read 269.71
mW with the view's flops where the placer put them, and placing them by
u_register_reset (F10) moved the clock tree and the leaves that the ECO
sizes up. Trials F11 to F16 below took it under the goal with the frozen
level left as it was.

Not run or left open in run signoff-7: the ECO level's power goal (run
signoff-8 below); the release runs (``signoff run --release``) of
either level; setup with crosstalk and the counts through the repeaters,
listed in signoff/pending; the clock budgets of the plan, listed there too.
The hang of case 1 and the overwritten coefficient of case 2 in the register
reset's fault need a metastable edge, which no simulation here makes; the
register listing and the bound test stand for them.

The ECO level's power
---------------------

Sign-off's per-instance power table of run signoff-7 put the ECO level
7.41 mW over the frozen level: 2.22 mW in the registers, of which 2.00 mW
is the internal power of the 17,126 sdfxtp_1 that the update bans and that
became sdfxtp_2; 2.09 mW in the clock tree (the raised wire capacitance; the
two flops' clock pins differ by 0.5%); 0.92 mW in logic, 1.29 mW in the
timing repair's buffers and 0.63 mW in the limit repair's buffers, nearly
all switching on the raised capacitance; and 0.16 mW in 213 more hold cells.
The cells that the ECO's repair resized cost 0.21 mW of it (59 leaves
clkbuf_4 to clkbuf_8 0.13 mW, 998 clkbuf_1 to clkbuf_2 0.09 mW).

A timing session on the ECO database of signoff-7 (the extracted routes
written and read back as SPEF, the timer's default activity, not the
workload) ran the frozen flow's recovery (flow/power_recovery.tcl) with the
banned cells left out: at 1.0 ns of setup slack it resized 20 cells, and at
0.6 and 0.3 ns 22, so the slack does not bind. The slew bound does: with
loads allowed to 0.8, 1.05 and 1.5 ns it resized 1,059, 2,653 and 5,182
cells, for 0.54, 1.21 and 2.19 mW less by that estimate, with the worst
setup slack unchanged. Under the layout tool's crosstalk aim, on an exact
extraction with couplings by pairs, the same recovery at 1.05 ns resized
1,716 cells in 44 s and left the worst slack with crosstalk as it was.

Each trial ran at 8 threads from a copy of the tree. F12 to F16 redid only
the ECO on the frozen database of run signoff-7; where a change to the
recovery script made the frozen stages run again (F14 to F16), they
reproduced its DEF to the bit. Figures are sign-off runs of the power, clocks,
slack and electrical groups alone, and the project's crosstalk analysis.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ECO level: power (mW), setup / hold at ss / ff (ns)
     - Decision
   * - F11
     - twice the spacing on every clock net, met2 to met4, from global
       routing on in the frozen flow
     - 270.14 (frozen 262.88); +0.803 / +0.067
     - rejected: the clock tree 0.50 mW less frozen and 0.60 mW less on the
       ECO level, the limit repair's buffers 0.41 and 0.39 mW more (33 more
       of them); 2 pins over the slew limit on the ECO level
       (rebuffer11846/A 1.596 ns)
   * - F12
     - a banned clkbuf_1 or clkinv_1 that drives no clock net takes buf_1
       or inv_1, the same function and footprint, in place of clkbuf_2 or
       clkinv_2
     - 270.22; +0.492 / +0.077
     - kept (commit 7c985f3): 1,031 cells so replaced, 6,398 cells moved
       against 6,734
   * - F13
     - F12 with every clock net routed again in the ECO with twice the
       spacing on met2 to met4 (3,544 nets)
     - 270.20; +0.394 / +0.084
     - rejected: the clock tree 0.35 mW less, but the moved arrivals took
       619 more hold cells (0.24 mW)
   * - F14
     - F12 with the recovery after the ECO's repair, on plain timing, 1.0 ns
       of slack, loads to 1.05 ns
     - 269.59; +0.543 / +0.081
     - rejected: 2,667 cells resized; setup with crosstalk -3.949 ns on 469
       ends (-0.981 on 204 in signoff-7); 9 pins over the slew limit at ss,
       the worst u_register_reset.first_stage D at 7.338 ns behind a
       repair buffer on a constant net, whose slew the session does not
       read
   * - F15
     - F12 with the recovery ahead of the ECO's repair, under the crosstalk
       aim, untimed outputs left alone (tools/eco_repair.tcl)
     - 269.68; +0.775 / +0.078
     - 1,714 cells resized; setup with crosstalk -1.008 ns on 201 ends;
       3 pins over the slew limit at ss, up to 1.533 ns on
       xt_split_net13020, which this session read at 1.395 ns: the repair
       took back its rounds 1 and 2 for the antenna violations they brought,
       and with them their slew repairs
   * - F16
     - F15 with a step after the repair: a driver whose loads read over
       1.35 ns at ss on the leaf step's extraction takes the next allowed
       size (flow/eco.tcl)
     - 269.68; +0.774 / +0.077
     - kept (commits 7ebce8b, 7c985f3, 0474b7b): 7 drivers sized up;
       sign-off's power, clocks, slack and electrical checks pass; setup
       with crosstalk -1.011 ns on 213 ends, hold with crosstalk +0.036 ns,
       0 victims into the SRAM pins

F16 meets the power goal by 0.32 mW. The recovery gives the ECO level
slower edges on non-critical nets, up to 1.05 ns at ss, where the frozen
level keeps 0.4 ns; its cost in crosstalk is bounded by the aim's slack,
not removed. One driver, rebuffer12854, read 1.497 ns at its loads even as
buf_16 and is left at that size. The frozen flow's own recovery keeps its
0.4 ns bound and does not skip untimed outputs, so that the frozen layout
stays the one of run signoff-7; whether it has resized a driver of a
constant net was not checked.


Run signoff-8
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 43b19b5, the flow of F16, in 95 minutes. The frozen level's DEF and
every sign-off figure of the frozen level but the simulator's run time
equal those of run signoff-7; the ECO level reproduced trial F16.

::

   SIGNOFF PASS impatiens_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS impatiens_pfb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   Power recovery on the ECO's extracted routes with crosstalk counted: 1714 cells resized
   ECO: 7 drivers sized up for the slew at their loads

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO (signoff-7)
   * - setup slack in func at ss / tt / ff (sign-off)
     - +0.924 / +2.519 / +3.046 ns
     - +0.774 / +2.420 / +2.960 ns (+0.538 / +2.436 / +2.970)
   * - hold slack in func at ss / tt / ff (sign-off)
     - +0.428 / +0.187 / +0.093 ns
     - +0.329 / +0.137 / +0.077 ns (+0.323 / +0.132 / +0.075)
   * - power on the workload at tt (goal at most 270 mW)
     - 262.86 mW
     - 269.68 mW, 43.48 mW of clock (270.27, 43.42)
   * - clock pin slew at tt (at most 150 ps)
     - 136.9 ps
     - 146.9 ps (148.1)
   * - clk_core insertion delay and skew at ss (project's check); clk_reg
       insertion delay
     - 4.129 and 0.773 ns; 1.554 ns
     - 4.274 and 0.788 ns; 1.600 ns (4.339 and 0.856; 1.601)
   * - worst clock net slew at ss (project's check)
     - 0.662 ns
     - 0.602 ns (0.723)
   * - setup / hold with crosstalk (layout tool's model, ss / ff)
     - -0.512 ns on 57 ends / +0.043 ns
     - -1.011 ns on 213 ends / +0.036 ns (-0.981 on 204 / +0.036)
   * - victims into SRAM pins; the same with the repeaters taken out
     - 0; 5
     - 0; 4 (0; 5)
   * - utilization of the L-shaped core (project's check), cell area
     - 53.4%, 1,018,522 um2
     - 53.7%, 1,039,013 um2 (53.7%, 1,044,205)
   * - worst SRAM address pin slew at ss (at most 0.04 ns)
     - 0.0379 ns
     - 0.0382 ns (0.0382)

Not run: the release runs (``signoff run --release``) of either level. The
hang of case 1 and the overwritten coefficient of case 2 in the register
reset's fault need a metastable edge, which no simulation here makes; the
register listing and the bound test stand for them.
