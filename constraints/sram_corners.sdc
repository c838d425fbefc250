# SRAM derates of the corner in use

# The SRAMs have typical views only. Their delays and checks are scaled to
# the corner by the standard cells' own ratios (specification, section
# Budgets), with 10% of variation on top. Sign-off sets the corner's role in
# SIGNOFF_ROLE. A session without it, such as the layout flow with its slow
# and fast corners loaded together, takes the slow ratio for late paths and
# the fast one for early paths, which bounds both corners.
set srams [get_lib_cells */sky130_sram_*]
set sram_slow 2.08
set sram_fast 0.61
if {[info exists ::SIGNOFF_ROLE]} {
    set sram_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
} else {
    set sram_role both
}
switch $sram_role {
    slow { set sram_scale [list $sram_slow $sram_slow] }
    fast { set sram_scale [list $sram_fast $sram_fast] }
    typical { set sram_scale [list 1.0 1.0] }
    both { set sram_scale [list $sram_fast $sram_slow] }
    default { error "unknown corner role $sram_role" }
}
set sram_early [expr {0.90 * [lindex $sram_scale 0]}]
set sram_late [expr {1.10 * [lindex $sram_scale 1]}]
set_timing_derate -early -cell_delay $sram_early $srams
set_timing_derate -early -cell_check $sram_early $srams
set_timing_derate -late -cell_delay $sram_late $srams
set_timing_derate -late -cell_check $sram_late $srams
