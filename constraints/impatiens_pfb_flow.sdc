# CLOCKS

create_clock -name clk_core -period 9.4117 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set crossing_bound 9.4117  ;# one clk_core period

# scan_en gets no case analysis here, so that placement and repair see the
# shift paths beside the functional ones and pad their hold. test_mode only
# lets the reset ports drive every reset pin past the synchronizers, a path
# that the scan_shift mode bounds to 40 ns and that meets it with room. Held
# at 0, it does not stand against the functional bound of the reset ports.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] impatiens_pfb_interfaces.sdc]

# SCAN PORTS

# The scan data ports take the functional mode's budget, the west edge's
# sample budget, which is tighter than shift's, so that repair pads their hold
# only as far as functional setup allows.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 5.1 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5.1 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set_input_delay {*}$register_clock -max 5.1 [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 5.1 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[16]}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 10.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$register_clock -max 10.0 -add_delay $test_inputs
set_input_delay {*}$register_clock -min 0.0 -add_delay $test_inputs

# scan_en and test_mode are held by case analysis in the functional mode, and
# shift runs at 40 ns, whose setup is judged in the scan_shift mode at
# sign-off. Here they keep only their hold checks, which repair pads.
set_false_path -setup -from $test_inputs
