# Biarritz-SWI 90 MHz grade: revision A1's RTL with the grade's changes,
# laid out at an 11.111 ns pix_clk. Its limits are the grade's; the shared
# settings are revision A's.
include = ["signoff/biarritz_swi_90.limits.toml", "signoff/biarritz_swi.shared.toml", "signoff/power_sources.toml"]
design = "design_90.json"

[files]
synth = "build/grade90/synth/biarritz_swi.v"
def = "build/grade90/flow/results/sky130hd/biarritz_swi/base/6_final.def"
gds = "build/grade90/flow/results/sky130hd/biarritz_swi/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade90/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade90/shift.sdc"]
