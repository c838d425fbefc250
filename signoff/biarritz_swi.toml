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

# Recovery targets of release 1.1 on revision A: standard cells and their
# area (fill and taps left out), standard-cell power on the workload at the
# typical corner, and a setup margin kept through the recovery
[[goal]]
figure = "placed_cells"
max = 36000

[[goal]]
figure = "cell_area_um2"
max = 470000

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.5

[[goal]]
figure = "setup_slack_ns"
min = 0.30
