# Revision B: revision A's routed layout after the m_def ECO
# Its limits are revision A's with revision B's stream budgets (make
# revb-limits). Everything else is shared with revision A.
include = ["signoff/biarritz_swi_revb.limits.toml", "signoff/biarritz_swi.shared.toml", "signoff/power_sources.toml"]
design = "design.json"

# Folder of revision A's routed layout that the ECO started from
[vars]
reva = "build/flow/results/sky130hd/biarritz_swi/base"

[files]
synth = "build/synth/biarritz_swi.v"
def = "build/revb/results/6_final.def"
gds = "build/revb/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

# ECO
# Logic, clock tree, ports, outline and every pin but the m_def group are
# kept. The reason names each key that is not kept.
[frozen]
start = "$reva/6_final.def"
keep = ["logic", "clock_tree", "ports", "outline", "pins"]
except = ["m_def_*"]
reason = "pins: the 35 m_def pins move to the south end of the east edge, so they are excepted and every other pin is held. pin_order: the m_def group changes its place and order on the edge. netlist: the m_def port buffers are replaced by buffer chains. placement: the old port buffers are removed, though no cell of revision A moves. base_layers: new buffers and antenna diodes stand in the east strip in place of fill."

# Cells touched by the ECO, at most 4% of revision A's placed cells (fill
# and taps left out), recovered from revision B's count
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04
