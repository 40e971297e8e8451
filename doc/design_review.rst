Design review
=============

The first version of the plan was reviewed by reading it against the
requirements, without simulation or tool runs. The reading went in three
passes:

- ordinary operation,
- limits, errors and mode changes,
- the budgets (area, pins, timing across boundaries and corners, clocks and
  power).

Each finding was worked through the plan as a concrete case, and a finding
reported by two passes is one row below. The plan was then fixed. A second
reading of the fixed plan gave R13. Later changes to the architecture are
reviewed in the same way and added here.

The RTL as built changed the lane arithmetic, the read path of the stride
permutation, the buffers of the reverse commutator, the control word
crossing, the coefficient read-back, the register port's input registers, the
tied SRAM address pins and the address drivers. These changes were reviewed by
reading the changed RTL against the specification and the interface
specification in the same three passes, with each case worked cycle by cycle.
The plan now describes the design as built.

- Ordinary operation found no fault. The tap-0 start value and the frame
  parity travel with the valid flag through the 6-cycle path, so branches 48
  to 63 of frame f, whose last tap is read in cycle 67, are written in cycle
  77 into the half of frame f. With fft_tx_ready high the read register and
  the skid pass one pair per cycle and frames follow without a gap. With
  chn_ready high the output register and three reads in flight hold four
  channels, under the five credits, so a read is issued in every cycle.
- Limits and mode changes found R14. Apart from it, a half is freed when its
  pair 31 enters the read register, and the next frame's first write to that
  half comes about 30 cycles later, so a frame start never overwrites a pair
  still to be sent. When chn_ready falls with four channels held, one more
  read is issued and the skid fills to exactly four. At most two fft_rx pairs
  arrive after fft_rx_ready falls, and the two-entry buffer holds them. At
  L = 8 port 1 of the delay-line and coefficient banks is deselected with all
  its address pins tied, so the tied pins hold. The held COEF_DATA fields load
  only in their own state, so an access open at a reset of either domain is
  still done in full with the host's values or not at all, as R4 requires.
  The reading also passed the acknowledge without waiting of a CTRL write in
  the first two cycles after a register reset, which R24 later showed to be
  a fault.
- Budgets found no fault. From the COEF_DATA request rising, the core needs
  at most two synchronizer cycles, 64 compute cycles at L = 16, the grant
  cycle and five cycles to its acknowledge. That is 72 clk_core cycles
  against 1,024/L + 8, and the register side uses 7 of its 12 clk_reg
  cycles. reg_ack can rise at the third clk_reg edge after rst_reg_n rises,
  as the interface specification allows. The routed run kept every SRAM
  address pin under the 0.04 ns slew limit, at 0.0386 ns at worst (an
  estimate, since the pin load comes from the typical view).

R14 was then confirmed by a directed simulation of the RTL, and the bench's
reset_sweep run now holds reg_req through register resets of 0.05 ns to a
whole clk_reg cycle. That case failed on the RTL before the fix, for resets of
0.05 and 0.15 ns, and passes on the fixed RTL. A first fix that only reset the
register side's acknowledge synchronizer to busy did not cure it, since the
late acknowledge arrived after the synchronizer had left reset.

The Status column says whether each covering test or run has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - Three macros filled a 1,440 um row with under 1 um between them, and
       the west macro sat on the die edge. Their met3 side pins (csb0, web0,
       addr0[7:1], addr1[3:1], csb1) could not be reached, so no bank could
       be selected.
     - high
     - Channels of about 35 um west of and between the macros, with R0/MY or
       MX/R180 alternation so that facing side-pin groups share a channel.
       Port 1 is driven from both long edges.
     - the routed run (no unconnected macro pin), the floorplan check script
       (macro orientation)
     - routed runs route-1, route-2, route-4 and route-5: no unconnected SRAM pin (LVS and the router clean); floorplan check passes
   * - R2
     - After reset the block is disabled, so no frame and no reserved slot
       comes, and the first coefficient write never completes. ENABLE can
       then never be written, and a held chn_ready blocks the register port
       in the same way.
     - high
     - Coefficient port 0 serves the register port in every cycle that is
       not a compute cycle of a running frame. The interface specification
       states the bound on the wait.
     - the bench run coefficients (block idle and disabled, then chn_ready
       held low)
     - passes (bench run coefficients)
   * - R3
     - The FFT holds part of a frame when rst_core_n is asserted. After the
       release the block takes the old pairs as a new frame, and every later
       frame is offset.
     - high
     - The top resets the FFT engine with rst_core_n. The block checks
       fft_rx_last against pair 31, drops a misaligned frame, realigns on the
       next fft_rx_last and sets RX_DROP.
     - the bench run fft_return (core reset with a frame half returned, last
       early and missing)
     - passes (bench run fft_return)
   * - R4
     - A register reset just before the access slot cleared the held address
       and data while the core still saw the request, so zero was written to
       set 0 word 0. A core reset just after the core acknowledged let
       reg_ack rise with cleared read data.
     - high
     - Held address and data have no reset. A request is served only while
       its synchronized level is high, a new one waits for the acknowledge to
       fall, and macro selects are reset through the synchronized reset.
     - the bench run resets (each reset swept over an open coefficient write
       and read)
     - passes (bench runs resets and reset_sweep)
   * - R5
     - fft_tx was driven straight from the permutation read mux. The counter,
       the select fan-out, the 64:1 mux and the port buffer needed 6.0 to
       7.1 ns at ss against 5.83 ns left under the 3.3 ns output delay.
     - high
     - fft_tx leaves flops at the notch edge behind a two-entry skid, so
       fft_tx_ready steers only the skid. Every port has a flop at its pin.
     - the placement run and the routed run (setup slack on fft_tx at ss,
       frozen and ECO)
     - met: setup slack at ss on every path, +0.881 ns worst, in route-5,
       and +0.852 ns in eco-1 (fft_tx paths not reported apart). The
       design uses no mux4, so the kit update's ban of mux4 left these paths
       alone.
   * - R6
     - The plan listed the SRAM address slew limit of 0.04 ns as an
       exception, but a strong inverter at the pin gives 0.027 to 0.038 ns
       at ss, so the limit can be met.
     - high
     - Each address pin has its own strong inverter within about 20 um. A pin
       is listed only where a run shows that no cell meets the limit.
       wmask0 is tied high.
     - the electrical check (no slew item on an SRAM address pin, frozen and
       ECO)
     - met: address pins at 0.0383 ns at worst in route-5 and 0.03875 ns
       in eco-1 (estimates, typical SRAM view); the electrical check shows
       no SRAM address item on either level
   * - R7
     - At full rate the last branches of frame f reach the permutation buffer
       inside frame f + 1. Taking the half or the swap from the sequencer's
       current frame puts 16 branches in the wrong half.
     - medium
     - Frame parity travels down the lane pipeline beside the tap-0 clear
       flag, and the swap follows the half being sent.
     - the bench run frames (a different impulse in each frame)
     - passes (bench run frames)
   * - R8
     - At L = 8 the rules written for L = 16 read the wrong samples and taps
       for 56 of 64 branches and left 32 entries of each half unwritten.
     - medium
     - Every rule is written in terms of L.
     - the L = 8 project test
     - passes (nine runs at L = 8, 132 cycles a frame)
   * - R9
     - The plan counted 5 cycles from read address to accumulator update,
       but the path takes 7. Two spare stages would have reached 9 against
       the limit of 8.
     - medium
     - The plan states 7 cycles and allows one spare stage.
     - the RTL assertion on read-to-update latency
     - holds in every bench run (6 cycles)
   * - R10
     - With ENABLE and COEF_SET on separate synchronizers, one write of both
       could start a frame with the new enable and the old set. A disable
       could let one more frame run.
     - medium
     - The control word crosses as one unit and the core loads it in one
       cycle. Since R13 it travels by the continuous request/acknowledge
       round.
     - the bench run coefficients (ENABLE and COEF_SET written together
       while a frame start is pending)
     - passes (bench run coefficients)
   * - R11
     - The middle band held four lanes, the staging flops, the register block
       and six ports' registers, about 80% of its area, while the outer bands
       stayed under 30%.
     - medium
     - The input commutator and the register block move to the south band,
       which holds two lanes, and the sample and register pins open into it.
     - the placement run (cell density per band), the routed run
       (global-route overflow)
     - band density 50% to 58% in placement-1; on route-5 global route
       leaves 140 tracks of overflow (359 on route-4), at the channel mouths
       and in the corridor below the notch's corner, and detailed routing
       ends with no violation
   * - R12
     - A rectangle with the notch closed gives 45% utilization against 55%,
       and its hand-off view covers the FFT engine's site.
     - medium
     - The die is the L-shaped polygon from the first trial floorplan on. A
       tool that cannot read it is recorded as a tool fault with what was
       seen.
     - the early sign-off run on the trial floorplan, the floorplan check
       script (utilization of the L-shaped core)
     - floorplan check passes on the frozen outline of route-5 (51.6%
       placed, 55.1% routed on the L core), and the early run on the placed
       DEF of route-3 ends PARTIAL with no failed item
   * - R13
     - With a toggle for the control word and both sides reset to 0, an even
       number of CTRL writes leaves the toggle at the core's last-seen value.
       A core reset alone then leaves the core disabled while the registers
       read enabled, and a register reset alone sends no edge, so the core
       keeps starting frames.
     - high
     - The register side sends CTRL again and again over a
       request/acknowledge round, and the register reset is synchronized
       into the core.
     - the bench runs control_reset and resets
     - passes (bench run control_reset)
   * - R14
     - A COEF_DATA read of word 5 waits through a frame's compute cycles. A
       register reset of 0.05 ns ends 0.1 ns before a clk_reg edge that lies
       9.26 ns before the frame's first free cycle, and the host keeps
       reg_req high. The core grants the old request in that free cycle, and
       its late acknowledge leaves the register side's synchronizer just as
       the request is raised again for the retaken read, now of word 0. The
       read is
       acknowledged at once and returns word 5. A retaken write is
       acknowledged before the core does it. Only a reset shorter than about
       0.3 ns can do this.
     - low
     - The core side of the coefficient access (request synchronizer,
       grant delay, busy and acknowledge) is cleared by a reset of either
       domain, through the core's synchronizer of the register reset, so a
       request dropped in a register reset is never acknowledged into the
       access that follows.
     - the bench run reset_sweep, directed case with reg_req held through
       register resets of 0.05, 0.15, 0.3 and 1 ns and a clk_reg cycle
     - failed before the fix, passes after it
   * - R15
     - sdlclkp_4 reaches 150 ps of output slew at tt near 46 fF, so a gate
       that drives a permutation entry's 36 flops (64 fF of clock pins) as
       the leaf driver breaks the clock pin slew, and the ECO adds 15% on
       met1.
     - high
     - Two local levels below a tap: the gate, or a matching buffer for free
       registers, drives leaf buffers of its own registers only, and is
       copied when its leaves would pass its group's limits.
     - the clock pin slew at tt on both levels' routed layouts
       (runs/tree-1.rst, trial 33; runs/tree-2.rst, trial E13) and
       sign-off's clocks check
     - 127 ps frozen and 136 ps on the ECO level in trial E13, whose leaves
       are sized on the routes to about 108 ps at tt, within 150 ps; in
       trial 33 124 and 133 ps. The worst were SRAM clock pins until each
       got a leaf of its own (trial 15: 158 ps on the ECO level), then the
       permutation entries' long leaves until a leaf reached at most 300 um
       (trial 27: 152 ps)
   * - R16
     - With gates as leaf drivers of about 12 sinks, release 1.0's grouping
       gives at least 2,019 gate instances, over a 2,000-cell limit before
       any buffer.
     - high
     - Gates drive leaf buffers, so copies follow spread; the limit is 2,500
       tree cells (buffers, inverters and gate copies), estimated at 1,350.
     - the clock check's count of tree cells by kind at both levels; power
       on the workload at both levels
     - missed: 3,198 tree cells with 578 gate copies at both levels
       (runs/tree-2.rst, trial E13; 3,441 in trial 33), since gated
       registers spread (one permutation entry over 1,180 um); power on the
       workload 261.93 mW frozen and 269.10 mW on the ECO level, within the
       270 mW goal
   * - R17
     - At 0.44 ns a stage, nine stages give 4.0 ns at the frozen level and
       about 4.1 ns after the ECO.
     - medium
     - At most 8 stages on the longest path, about 3.5 ns frozen and 3.65 ns
       after the ECO.
     - the clock check's insertion delay, skew and stage count at ss on both
       levels' routed layouts
     - 7 to 8 stages met; insertion delay 3.986 ns frozen, missed at 4.155
       ns after the ECO (stages of up to 0.6 ns); skew missed at 0.680 and
       0.715 ns (runs/tree-2.rst, trial E13). Trial 33 of runs/tree-1.rst,
       with taps formed within classes of delay, had 0.517 and 0.597 ns of
       skew and missed the power goal on the ECO level
   * - R18
     - The repair had no power to spend on the ECO level: 269.10 mW plus
       300 repeaters at 5 uW is over 270 mW before any hold cell.
     - high
     - Cost measured by class of pin from instance power on the ECO level;
       recovery at the leaves' sizes and the routed repair's area recovery
       above 1 ns of slack; the ECO may change its repair settings for it
       and recover power itself.
     - sign-off's power check on the ECO level; runs/crosstalk-1.rst,
       runs/crosstalk-2.rst and runs/crosstalk-3.rst, cost by class;
       runs/reset-1.rst
     - met in release 1.3 (commit 43b19b5, run signoff-8): 269.68 mW on the ECO
       level and 262.86 mW frozen. The frozen flow sizes leaves to 0.21 ns at
       ss on the global and extracted routes (0.175 ns where they clock
       registers fixed at SRAM pins or ports), pads only the hold ends that
       miss the repair's margin, and recovers cells with over 1.0 ns of setup
       slack after detailed routing. The ECO gives a banned clkbuf_1 or
       clkinv_1 that drives no clock net buf_1 or inv_1 (all 1,031 in this
       release), recovers power ahead of its repair from cells with over 1.0 ns
       of setup slack at ss with crosstalk counted, their loads' slew allowed
       up to 1.05 ns (1,714 cells), and after the repair sizes up the drivers
       whose loads read over 1.35 ns (7 drivers). The tool's own area recovery
       did nothing (runs/crosstalk-1.rst, trials X7 to X9). Cost by class and
       the trials: runs/crosstalk-1.rst to runs/crosstalk-4.rst and
       runs/reset-1.rst
   * - R19
     - A repeater at the SRAM pin leaves the coupled run and its driver as
       they were.
     - high
     - The run is cut where it enters the channel on the driver's side and
       along it; a net counts as a victim through its repeaters.
     - the exact-extraction victim list and count at both levels
       (runs/crosstalk-0.rst, runs/crosstalk-1.rst, runs/crosstalk-2.rst);
       ``make crosstalk_through`` and ``make crosstalk_through_eco``, the
       count with the repeaters at the SRAM pins taken out
       (runs/crosstalk-4.rst, runs/release-1.2.rst)
     - partly run: 156 to 0 victims frozen and 154 to 0 on the ECO level (trial
       X17 of runs/crosstalk-2.rst; 0 and 0 in runs signoff-5 and
       signoff-6); the tool's cure of a buffer beside the
       pin is turned off. The cut follows the router's way through the
       channels, with a repeater at each corner and the leg along the
       macro's edge in pieces of at most 160 um. The tool counts nets into
       the SRAM pins; with the repeaters just off the pins taken out, so
       that the run before each counts at the pin, the count was 7 with the
       edge leg whole (X15), 1 with it cut (X16), and 0 at both levels of
       the final layouts (442 repeaters out; make targets run in CI and
       ``make signoff``). With all 2,733 crosstalk repeaters out the frozen
       level counts 123, and the check fails as it must. The cut pieces
       further up end in repeater inputs, which neither count judges
   * - R20
     - The two timing readings differed by more than crosstalk (share 1.15
       on designs with clock gates, fitted hold terms above 1.2 V).
     - medium
     - Both readings keep share 1 and leave the fitted terms out; the
       reading without crosstalk equals a plain timing.
     - ``make crosstalk`` and ``make crosstalk_eco`` (the report fails if
       the quiet and plain readings differ); runs/crosstalk-0.rst, one path
       in both readings
     - run: equal to the fourth decimal in every session of both levels, on
       release 1.1, on trials X6, X17 and X24 and in run signoff-6
   * - R21
     - Spacing on clock nets before repair stops the repair.
     - medium
     - Spacing after the last repair round, or through the detailed
       router's options that the routed repair passes on; a trial decides.
     - runs/crosstalk-1.rst, trial X6; runs/crosstalk-2.rst, trial X11
     - partly run: spacing on signal runs into the SRAMs after the last
       repair round routed clean and cut the victims (X2, X6), but with the
       cut runs inside the lane bands it stopped the detailed router at
       20,058 violations (runs/crosstalk-2.rst, X11), and the kept flow has
       no spacing step; no upper clock-tree net was given spacing, none
       being a counted victim; the router-options way was not tried
   * - R22
     - The victim count came from a sampled extraction.
     - medium
     - The count is taken from an exact extraction with couplings by pairs
       on each level's final database.
     - ``make crosstalk``, ``make crosstalk_eco``
     - run: exact counts 156 and 154 on release 1.1 (the sampled ones were
       180 and 172), 1 and 1 on trial X6, 0 and 0 on trials X17 and X24
       and in run signoff-6
   * - R23
     - The register reset cleared the core's copy of CTRL and the core side
       of a coefficient access asynchronously, while the sequencer, which
       only the core reset clears, samples ENABLE and the pending access in
       the same clk_core cycle. rst_reg_n falling inside the setup window of
       the edge that starts frame 28 sets frame_start while running and the
       frame count take no start, so a stride permutation half stays
       reserved and no frame starts again until a core reset. Falling at the
       grant of a write to word 257, it takes the grant into the coefficient
       select and write flags while address and data stay those of the
       lanes and the last access, so word 1 is overwritten.
     - high
     - The register reset reaches the core as the level register_alive
       through a two-flop synchronizer on clk_core and clears the copy and
       the access side on a clock edge. The control word has no reset and
       loads in a cycle of its own ahead of its request. The register domain
       sees rst_core_n through a reset synchronizer and a plain synchronizer,
       so no rst_core_n assertion reaches the register block's logic between
       edges. The interface specification bounds the last frame start.
     - a register listing by reset and clock before and after the change
       (runs/reset-1.rst); the bench run register_reset_bound
     - listing run: 20 edges between reset groups on clk_core before, none
       after; register_reset_bound passes with frames held from the second
       edge and fails on a copy with three more synchronizer stages. The
       hang and the overwritten word need a metastable edge and were not
       simulated
   * - R24
     - A CTRL write was acknowledged without waiting while the register
       side's view of the core reset read "in reset", and that view differed
       from the core's own reset in three windows: for two clk_reg cycles
       after every register reset (the view's synchronizer was cleared by
       it), between the core's release and the view's, and for a round that
       had started during the core reset, before the write, which the core
       then loaded on leaving reset. A write of DROP_CLEAR around either reset
       was lost, and STATUS showed or hid RX_DROP against the written value.
     - medium
     - The view is cleared by rst_core_n alone. The core is released only
       after the view, no round runs while the view reads "in reset", and the
       core raises fft_rx_ready only once it holds the first round's word.
     - the bench run ctrl_at_resets, cases (a), (b) and (c)
     - failed before the change (cases run alone), passes after it in both
       simulators and at L = 8

