include = ["signoff/impatiens_pfb.limits.toml", "signoff/impatiens_pfb_common.toml"]
design = "design.json"

[vars]
layout = "build/flow/final/impatiens_pfb"
netlist = "build/synth/impatiens_pfb.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"
