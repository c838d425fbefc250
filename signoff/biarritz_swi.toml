include = ["signoff/biarritz_swi.limits.toml", "signoff/biarritz_swi.shared.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/biarritz_swi.v"
def = "build/flow/results/sky130hd/biarritz_swi/base/6_final.def"
gds = "build/flow/results/sky130hd/biarritz_swi/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
