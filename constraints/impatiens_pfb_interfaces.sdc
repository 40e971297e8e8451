# ELECTRICAL

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# SAMPLES (clk_core)

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -max 5.1 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 5.1 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# FFT SEND AND RETURN (clk_core)

set fft_inputs [get_ports {fft_tx_ready fft_rx_valid fft_rx_last fft_rx_a[*] fft_rx_b[*]}]
set fft_outputs [get_ports {fft_tx_valid fft_tx_last fft_tx_a[*] fft_tx_b[*] fft_rx_ready}]
set_input_delay {*}$core_clock -max 3.3 $fft_inputs
set_input_delay {*}$core_clock -min 0.0 $fft_inputs
set_output_delay {*}$core_clock -max 3.3 $fft_outputs
set_output_delay {*}$core_clock -min 0.0 $fft_outputs

# CHANNEL OUTPUT (clk_core)

set channel_outputs [get_ports {chn_valid chn_index[*] chn_data[*]}]
set_input_delay {*}$core_clock -max 4.2 [get_ports chn_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports chn_ready]
set_output_delay {*}$core_clock -max 4.2 $channel_outputs
set_output_delay {*}$core_clock -min 0.0 $channel_outputs

# REGISTER PORT (clk_reg)

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 12.5 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 12.5 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# RESETS

# The resets carry no budget, so their delays count from the clock edge at the
# port and do not follow the tree: taken from the mean arrival, the tree's
# latency would count against the bound below, which ignores clock latency.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]

# Both resets are asserted asynchronously by the SoC. Their paths into the reset
# synchronizers (and through the test bypass) are bounded to one period of the
# mode's faster clock ($crossing_bound ns) and carry no hold check; release is
# timed inside each domain.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS

# clk_core and clk_reg are asynchronous. Every crossing goes through a two-flop
# synchronizer or a held word behind a synchronized toggle, so its data path is
# bounded to one period of the mode's faster clock ($crossing_bound ns) without
# the clock latencies, and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The register domain's view of the core reset clears and releases the core's
# reset synchronizer. Its two-flop synchronizer passes an assertion to the
# register block no sooner than one clk_reg period after the view's reset
# synchronizer falls, so the core's reset synchronizer is cleared within that
# period if this crossing is, and the view lies within the core reset. The
# bound is one clk_reg period, or the mode's crossing bound if that is longer.
# Synthesis reads this file before the registers exist and leaves it out there
# (the synthesis script sets netlist_unmapped).
set view_bound [expr {max($crossing_bound, 25.0)}]
if {![info exists netlist_unmapped]} {
  set_max_delay -ignore_clock_latency $view_bound \
    -from [get_cells {u_core_reset_catch.second_stage* u_core_reset_reg_sync.second_stage*}] \
    -to [get_cells {u_core_reset.first_stage* u_core_reset.second_stage*}]
}
