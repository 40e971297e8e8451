# The flow's run-time copy of the SRAM LEF gives each input an antenna gate
# area, so the antenna check covers the nets into the SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8_antenna.lef"

[[mode]]
name = "func"
sdc = ["constraints/impatiens_pfb_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/impatiens_pfb_scan_shift.sdc"]

# Budgets of the project's own for the mode where the specification gives
# none: in functional mode the scan ports are timed like the samples beside
# them on the west edge, and in shift mode every interface keeps its
# functional budget, since the neighbours' timing does not change with the
# mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "smp_*"
modes = ["scan_shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "fft_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "chn_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "reg_*"
modes = ["scan_shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets directly while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets from the SoC, each taken only by a two-flop reset synchronizer on clk_reg (u_core_reset_catch, u_register_reset), which is asserted at once and released on a clock edge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_catch.second_stage", "u_core_reset_reg_sync.second_stage"]
reason = "the core reset as the register domain catches it, asserted at once, and that view after a two-flop synchronizer in clk_reg; the core's reset synchronizer is cleared by the first and released only after the second, so the view lies within the core reset"

[[crossing]]
scheme = "reset"
from = ["u_registers.register_alive"]
reason = "the register-alive level falls with the register reset and rises after its release; a two-flop synchronizer takes it into clk_core, where it clears the core's copy of CTRL and the core side of a coefficient access on a clock edge, so the core starts no frame from the fifth clk_core edge after rst_reg_n falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.access_ack", "u_registers.access_request", "u_registers.control_ack", "u_registers.control_request", "u_reverse.rx_drop", "u_sequencer.sweep_done"]
reason = "four-phase request and acknowledge levels of the control word round and the coefficient access, and the status levels RX_DROP and CORE_READY, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.control_word"]
to = ["u_registers.core_control"]
reason = "the control word has no reset and loads one clk_reg cycle before its request rises, then is held while the request is high; the core loads it only when the synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_address", "u_registers.access_write", "u_registers.access_data"]
reason = "the held coefficient access is loaded before its request rises and stays unchanged until the synchronized acknowledge; the core uses it only in the cycle it grants the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data"]
to = ["u_registers.reg_rdata"]
reason = "the read word is held from before the core's acknowledge rises until the register side's synchronized acknowledge has loaded reg_rdata and the request has fallen"
