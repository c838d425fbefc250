# Revision A1: revision A's routed layout after the counter ECO, built from
# spare cells alone. Its limits and shared settings are revision A's; the
# bench and the equivalence check take the patched RTL.
include = ["signoff/biarritz_swi.limits.toml", "signoff/biarritz_swi.shared.toml", "signoff/power_sources.toml"]
design = "design_reva1.json"

# Folder of revision A's routed layout that the ECO started from
[vars]
reva = "build/flow/results/sky130hd/biarritz_swi/base"

[files]
synth = "build/reva1/synth/biarritz_swi.v"
def = "build/reva1/eco/results/6_final.def"
gds = "build/reva1/eco/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ECO
[frozen]
start = "$reva/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "A metal-only change: spare gates that stand in revision A's layout are rewired, so every cell, fill included, keeps its place and master. met5 carries the straps shared with the top and met4 the power grid, so via3 and everything above stay as revision A drew them, and new wires keep to met1 to met3. logic and netlist: the spares' inputs leave their tie nets and the changed registers take new next-state logic, which equiv proves against the patched RTL."
