Crosstalk 4: the ECO level's last setup path with crosstalk, and the count through the repeaters
=================================================================================================

Run signoff-5 (runs/release-1.2.rst) left one target missed: on the ECO
level, setup slack at ss in func with crosstalk read -0.250 ns on one end,
listed in signoff/pending as eco-crosstalk-setup. This record holds the two
trials of the ECO's repair settings that followed (X26 and X27), the kept
one, and the victim count through the repeaters at the SRAM pins, which the
earlier records ran only on trial layouts.

Each trial took the frozen database of signoff-5 (trial X25 of
runs/crosstalk-3.rst: the frozen flow is unchanged here) and ran ``make eco``
and ``make crosstalk_eco`` at 8 threads. The ECO script changed only in its
repair settings, as the plan allows; its checks, the frozen level and the
clock tree's structure stayed.

The failing end (signoff-5)
---------------------------

The end is ``u_registers.access_read_data[31]``, the register port's read
data, and the path starts at ``g_coef[3].u_bank.access_word[31]``, the
access word of coefficient bank 3. The two registers stand 3,816 um apart
(Manhattan) and the path has 5,252 um of wire, 1.38 times the distance; its
wire costs 1,068 ps a millimetre against 246 ps on the best layer. The
layout tool's timing of the ECO database at ss (crosstalk reading of
``make crosstalk_eco``, worst edge, the word falling):

.. list-table::
   :header-rows: 1

   * - Stage (location in um)
     - Cell
     - Load
     - Delay to its output
   * - access word register (1,820, 2,301)
     - sdfxtp_2
     - 9 fF
     - 0.702 ns
   * - two repeaters beside it
     - inv_4, inv_16
     - 36 and 294 fF
     - 0.173 and 0.248 ns
   * - repeater (1,819, 1,153)
     - clkinv_16
     - 373 fF
     - 1.485 ns
   * - repeater (1,323, 335)
     - inv_16
     - 483 fF
     - 0.958 ns
   * - read multiplexer (196, 261)
     - a22o_4
     - 208 fF
     - 2.695 ns (with the wire before it)
   * - read multiplexer (901, 253)
     - a221o_1
     - 9 fF
     - 0.932 ns
   * - slew buffer (894, 253), then the register's D at (47, 245)
     - buf_12
     - 244 fF
     - 0.369 + 0.349 ns

Slack -0.250 ns with crosstalk and +0.852 ns without (the quiet reading,
equal to the plain one): crosstalk's share on the level's worst setup is
-1.102 ns. It lies on the four long nets from the inv_16 beside the word's
register to the a22o_4: on X27's layout, where the path's worst edge is the
rising one, crosstalk adds 0.31, 0.62, 0.61 and 0.49 ns to their stages
(the falling edge of signoff-5 was not split so). The launch clock is 0.47 ns later than the capture clock. The
ECO's repair had ended three rounds at -0.566 ns in its own reading, with
round 3 undone for too little gain and a single cell resized in the last
round: the repair read the end 0.3 ns worse than the analysis. The repair's
extraction prices exactly only the nets near the worst slack and a sample
(4,944 of 81,502 nets in its last round) and counts the couplings of the
others as ground; the analysis prices every net with its couplings by pairs.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO repair settings against signoff-5
     - ECO repair's own last reading
     - Setup at ss, func, with crosstalk / quiet
     - Decision
   * - X26
     - a round kept for any gain, which also ends a narrow miss by routing
       late nets that go round a shorter way
     - round 3 kept at -0.566 ns (one cell resized); the rounds ran out
       before a narrow miss
     - -0.231 ns on the same end / +0.852 ns
     - not kept alone: the repair's reading stayed far from the analysis's,
       so the end never came near enough for the shorter ways
   * - X27
     - X26 with every net priced exactly and its couplings kept by pairs,
       as the analysis prices them
     - round 1 -0.366 ns, round 2 -0.300 ns, round 3 undone; then two
       passes of shorter ways for late nets that go round (6 and 3 nets):
       -0.235 and -0.196 ns
     - +0.088 ns / +0.853 ns
     - kept (commit a3f98ef)

``make eco`` (the ECO step, its final report and GDS) took 2 min 35 s at 8
threads in X27 and 2 min 21 s in X26: the exact extraction adds little.

X27 on the ECO level
--------------------

The frozen level is that of signoff-5. The ECO level of X27, against
signoff-5's (trial X25):

.. list-table::
   :header-rows: 1

   * - Figure
     - X25 (signoff-5)
     - X27
   * - setup at ss, func, with crosstalk / quiet = plain
     - -0.250 ns on 1 end / +0.852 ns
     - +0.088 ns / +0.853 ns
   * - crosstalk's share of the worst setup at ss
     - -1.102 ns
     - -0.765 ns
   * - the end of signoff-5's failing path, worst edge, with crosstalk /
       quiet
     - -0.250 / +0.852 ns
     - +0.497 / +2.686 ns (rising edge; its long net before the a22o_4 now
       391 fF, the first repeater an inv_8)
   * - worst setup end with crosstalk
     - u_registers.access_read_data[31]
     - g_lane[12].u_lane.sum_i[1] from the scan input port scan_in[14]
       (+0.087 ns in signoff-5 already)
   * - setup at ss, scan_shift, with crosstalk / quiet
     - +18.707 / +18.728 ns
     - +18.700 / +18.721 ns
   * - hold at ss and ff, both modes, with crosstalk
     - +0.459 / +0.078 ns
     - +0.459 / +0.078 ns
   * - clk_core insertion / skew at ss, both readings
     - 4.232 / 0.801 ns
     - 4.239 / 0.808 ns
   * - clk_core insertion / skew at ff, both readings
     - 1.506 / 0.262 ns
     - 1.526 / 0.282 ns
   * - victims into SRAM pins, exact extraction
     - 0
     - 0
   * - nets ahead of set or reset pins that could be flipped
     - 19
     - 19
   * - power on the workload at tt, sign-off's power check (goal 270 mW)
     - 269.90 mW (43.52 mW of clock)
     - 269.90 mW (43.54 mW of clock)
   * - largest clock pin slew at tt (sign-off's clocks check, limit 150
       ps)
     - 142.92 ps
     - 141.66 ps

The clock tree of X27's ECO netlist was compared with signoff-5's: the
3,523 clock cells (clock_*, clkbuf_* and the clock gates) have the same
masters and the same connections, and every register's and SRAM's clock pin
is on the same net. The insertion delay moved by 7 ps at ss and 20 ps at
ff because neighbouring nets were routed again. The power and clock figures
come from ``signoff run signoff/impatiens_pfb_eco.toml --only power,clocks``
on X27's build.

The count through the repeaters at the SRAM pins
------------------------------------------------

The victim count of ``make crosstalk`` judges the nets that end in SRAM
pins. Every long run into an SRAM data, chip select or write enable pin is
cut by repeaters, and the last repeater stands at most 160 um from the pin,
so the piece before it would not be counted. ``make crosstalk_through`` and
``make crosstalk_through_eco`` (commit 097e894) take out, in a session of
their own, the 442 crosstalk repeaters whose output drives an SRAM pin (406
on din0, 11 on csb0, 12 on csb1, 13 on web0), route the touched nets again
and count as ``make crosstalk`` does. The pieces further up, which end in a
repeater's input, are still not judged. Trial runs at 4 threads in X27's
build:

.. list-table::
   :header-rows: 1

   * - Layout
     - Repeaters taken out
     - Router violations after the reroute
     - Victims into SRAM pins
   * - frozen level of signoff-5 (X25)
     - 442, those at the pins
     - 0
     - 0
   * - ECO level of X27
     - 442, those at the pins
     - 0
     - 0
   * - frozen level of signoff-5, every crosstalk repeater out (``make
       crosstalk_through_bad``, the repair left out)
     - 2,733
     - 0
     - 123: the check fails, as it must

The same counts from the clean-checkout run are in runs/release-1.2.rst.

Not done
--------

- The routed repair of the frozen level was left with its own settings:
  the frozen level meets setup with crosstalk (+0.114 ns), and a change
  there would rebuild both levels and move the ECO level's power, which
  meets the goal by 0.10 mW.
- The pieces of a cut run that end in a repeater's input are not judged
  by either count; the layout tool warns of about 1,090 nets on each level
  that switching neighbours could throw further than sign-off lets pass,
  and which of them are such pieces was not found out.
