# Revision B1: revision B's routed layout after revision A1's counter ECO,
# built from spare cells. Its limits and shared settings are revision B's;
# the bench and the equivalence check take revision A1's patched RTL.
include = ["signoff/biarritz_swi_revb.limits.toml", "signoff/biarritz_swi.shared.toml", "signoff/power_sources.toml"]
design = "design_reva1.json"

# Folder of revision B's routed layout that the ECO started from
[vars]
revb = "build/revb/results"

[files]
synth = "build/reva1/synth/biarritz_swi.v"
def = "build/revb1/eco/results/6_final.def"
gds = "build/revb1/eco/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

# ECO
[frozen]
start = "$revb/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "A metal-only change of revision B: the spare gates that stand in revision B's layout, which its own ECO left unused, are rewired, so every cell, fill included, keeps its place and master, and the m_def pins keep revision B's place and order. met5 carries the straps shared with the top and met4 the power grid, so via3 and everything above stay as revision B drew them, and new wires keep to met1 to met3. logic and netlist: the spares' inputs leave their tie nets and the changed registers take new next-state logic, which equiv proves against the patched RTL."
