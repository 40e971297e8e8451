include = ["signoff/impatiens_pfb_eco.limits.toml", "signoff/impatiens_pfb_common.toml"]
design = "design.json"

[vars]
layout = "build/flow/final_eco/impatiens_pfb"
netlist = "build/synth/impatiens_pfb.v"
kit = "build/eco/kit"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# UPDATED KIT

# Every corner is timed with the updated kit's Liberty, in which the banned
# cells are marked dont_use, and extracted with its rules, whose wire
# capacitance is raised by 10% on every routing layer and by 15% on met1.
[[corner]]
name = "ss_100C_1v60"
lib = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

# FROZEN

[frozen]
start = "build/flow/final/impatiens_pfb.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
layers = ["met5", "via4"]
reason = "the kit update is taken by ECO on the frozen routed layout, whose ports, pins and outline the top has built around; the ECO only swaps and resizes cells, so the logic stays, and it leaves the met5 straps and their via4 to the SRAMs as they are"
