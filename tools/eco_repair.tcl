# Sourced by flow/eco.tcl. laypnr repairs slew, capacitance, setup and hold on
# wires extracted with the updated kit's raised slow-corner rules, routes the
# touched nets again and takes back a round that ends worse. Margins are those
# of the frozen design's repair on routed wires.
#
# Crosstalk: the repair times with the layout tool's crosstalk model, with the
# settings of the frozen flow (tools/crosstalk_aim.tcl: share 1, fitted terms
# out, no buffers beside block pins), so that the raised wire capacitance
# and the reroutes of the ECO are repaired with crosstalk counted. The
# database is written for plain timing, as sign-off reads it.
source [file join [file dirname [info script]] crosstalk_aim.tcl]

# POWER RECOVERY WITH CROSSTALK COUNTED
# Ahead of the repair, each logic cell or register whose output keeps over
# 1.0 ns of setup slack at the slow corner under laypnr's crosstalk aim
# takes the smallest allowed size of its kind that keeps that slack
# (flow/power_recovery.tcl, with the cells that it leaves alone), on an
# exact extraction with couplings by pairs read back with them. The slack
# that switching neighbours take is counted, so the recovery gives none of
# it away: after the repair and on plain timing (trial F14,
# runs/reset-1.rst) a recovery took the ECO level's setup slack with
# crosstalk from -0.981 ns (run signoff-7) to -3.949 ns at 469 ends; here,
# with the aim, it resized 1,714 cells and the analysis read -1.011 ns at
# 213 ends (trial F16). The slew at the loads may rise to 1.05 ns, the 1.5
# ns limit less the 30% margin of the repair on the global routes; the
# frozen flow keeps 0.4 ns, which on this level left all but about 20 cells
# as they were (a timing session on the ECO database of run signoff-7).
# Banned cells are never chosen, and cells whose output is not timed (a
# constant net, whose slew the timer does not read) are left alone. The nets
# of the resized cells are routed again, and the repair that follows mends
# slew, capacitance, setup and hold on the new routes.
extract_parasitics -exact -pairs -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(ECO_RESULTS)/eco_recovery.spef
read_spef -keep_capacitive_coupling $::env(ECO_RESULTS)/eco_recovery.spef
source [file join [file dirname [info script]] .. flow power_recovery.tcl]
set recovery_dont_use $banned
set recovery_skip_untimed 1
set recovery_slew 1.05
set recovered [recover_power "ECO's extracted routes with crosstalk counted"]
if {[llength $recovered] > 0} {
  global_route -start_incremental
  foreach inst $recovered {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_recovery_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
}

# REPAIR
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
# Extraction prices every net exactly and keeps its couplings by pairs of
# nets (-exact -pairs), as the crosstalk analysis does (tools/crosstalk.tcl).
# By default laypnr prices exactly only the nets near the worst slack and a
# sample, and counts the others' couplings as ground: on the ECO level's last
# failing end (u_registers.access_read_data[31], from a coefficient bank's
# access word over 5.3 mm of wire that goes round, detour 1.38) the repair
# read -0.566 ns where the analysis read -0.231 ns, and it judged its rounds
# by that reading (runs/crosstalk-4.rst, trial X26).
# -all_gains keeps a round for any gain and, at the end of a narrow miss,
# routes late nets that go round a shorter way; without it round 3 was undone
# for too little gain (laypnr's RCX-0912) and the end stayed at -0.250 ns
# with crosstalk (run signoff-5). With both settings two passes of new ways
# for late nets ran and the analysis read +0.088 ns, with the clock tree's
# cells and connections unchanged, 269.90 mW on the workload and 141.7 ps of
# clock pin slew (trial X27).
repair_routed_timing -rounds 3 -more_rounds -all_gains -hold_margin 0.05 -skip_antennas \
  -extract_args [list -exact -pairs -ext_model_file $::env(ECO_RC_RULES)] \
  -hold_args [list -hold_missed_only] \
  -design_args [list -slew_margin 10 -cap_margin 10] \
  -route_args $::env(ECO_ROUTE_ARGS)
source [file join [file dirname [info script]] crosstalk_aim_off.tcl]
