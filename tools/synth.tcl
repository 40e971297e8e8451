set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set output_dir $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES

read_liberty -dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*} \
  $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk_libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $pdk_libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# RULES

# Registers keep their names and polarity, and equal ones are not joined: every
# SRAM keeps its own address copy, and the sign-off register match holds.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The staging and permutation buffers are flop arrays of up to 4,608 bits.
set_memory_limit 8192

# DESIGN

# Modules stay apart only as groups of cells: logic is optimised over their
# borders, and every cell name begins with its instance path.
set_keep_hierarchy -all -across

set_reset_inputs {rst_core_n rst_reg_n}
read_rtl -top impatiens_pfb -parameter L=$::env(PFB_LANES) {*}$::env(RTL_FILES)
link_design impatiens_pfb
# The constraints leave out what names mapped registers, which do not exist yet.
set netlist_unmapped 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The lanes' adder stages sit within a few percent of the clock by the
# estimate, where the higher effort gains most.
synthesize -effort high
write_netlist -flat -paths $output_dir/impatiens_pfb.v
report_design_area

# CELLS BY UNIT

set netlist [open $output_dir/impatiens_pfb.v]
array set cells {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s+\(} $line -> master name]} { continue }
  regsub {\..*} $name {} unit
  regsub {\[[0-9]+\]$} $unit {} unit
  if {[string match _* $unit]} { set unit (top) }
  incr cells($unit)
}
close $netlist

set report [open $output_dir/cells_by_unit.rpt w]
set total 0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-24s %8d" $unit $cells($unit)]
  incr total $cells($unit)
}
puts $report [format "%-24s %8d" total $total]
close $report
