include = "signoff/impatiens_pfb.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final/impatiens_pfb"

[files]
synth = "build/synth/impatiens_pfb.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/impatiens_pfb_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/impatiens_pfb_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
