# Sourced by flow/post_detail_route.tcl. laypnr repairs slew, capacitance,
# setup and hold on extracted wires, routes the touched nets again and
# extracts anew, and takes back a round that ends worse. The slow corner's
# rules are used, as sign-off's slow corner uses them. Its extraction read
# the scan enable's leaf nets up to 6% faster than sign-off's, so slew and
# capacitance keep a margin of 10%. Antenna faults are left to the flow's
# hook, which cures them with diodes alone.
# The hold margin stays 0.05 ns under the crosstalk aim, although the aim's
# hold slack already holds what switching neighbours take (laypnr's
# RSZ-9967): at 0.01 ns the frozen level's hold with crosstalk at ff read
# +0.034 ns in one trial and -0.044 ns in the next (runs/crosstalk-2.rst,
# trials X15 and X16), and the ECO's rounds were taken back.
# Hold repair pads only the ends that miss the margin (-hold_missed_only in
# laypnr's repair_timing -hold): by default it also keeps slack in hand at
# ends that meet it, and one round put in 775 hold buffers for 68 ends of the
# frozen level (runs/crosstalk-3.rst, trial X21). With the setting the
# frozen level's routed repair put in 38 and the ECO's 179, in place of 756
# and 636, for 0.48 mW less on the ECO level's workload; hold with crosstalk
# at ff then read +0.064 ns frozen and +0.079 ns on the ECO level (trial X24).
# Extraction prices every net exactly with its couplings by pairs (-exact
# -pairs), and -all_gains keeps a round for any gain, as in the ECO's repair
# (tools/eco_repair.tcl). On the first layout of the reset change the
# sampled extraction read setup -1.449 ns and a total of -108.8 ns where the
# crosstalk analysis read -1.157 and -27.6, and rounds 1 and 2 gained nothing
# (runs/reset-1.rst, trial F1).
repair_routed_timing -rounds 3 -more_rounds -all_gains -hold_margin 0.05 -skip_antennas \
  -extract_args [list -exact -pairs -ext_model_file $::env(ROUTED_RC_RULES)] \
  -hold_args [list -hold_missed_only] \
  -design_args [list -slew_margin 10 -cap_margin 10] \
  -route_args [list -verbose 1 -bridge_antennas]
