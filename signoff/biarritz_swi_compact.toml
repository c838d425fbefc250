# Biarritz-SWI compact derivative: revision A1's RTL and netlist laid out
# anew at 60% utilization. Its limits are its own; the shared settings are
# revision A's, and the feed points are those of its own floorplan.
include = ["signoff/biarritz_swi_compact.limits.toml", "signoff/biarritz_swi.shared.toml", "signoff/power_sources_compact.toml"]
design = "design_compact.json"

[files]
synth = "build/reva1/synth/biarritz_swi.v"
def = "build/compact/flow/results/sky130hd/biarritz_swi/base/6_final.def"
gds = "build/compact/flow/results/sky130hd/biarritz_swi/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
