# SRAM derates of the corner in use

# The SRAMs have typical views only. At each corner the side of their delays
# that binds there is scaled by the standard cells' own ratio (specification,
# section Budgets): late paths by the slow ratio at the slow corner, early
# paths by the fast ratio at the fast corner. The other side keeps the 10%
# of a typical-only view, and so do the setup checks where they are not
# scaled, because sign-off takes any derate that shrinks a delay or a check
# against the corner as one that helps. Hold checks keep the view's own
# values. Sign-off sets the corner's role in SIGNOFF_ROLE; a session without
# it, such as the layout flow with its slow and fast corners loaded
# together, takes the slow late and the fast early derate, which bounds both.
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
    slow { set sram_scale [list 1.0 $sram_slow] }
    fast { set sram_scale [list $sram_fast 1.0] }
    typical { set sram_scale [list 1.0 1.0] }
    both { set sram_scale [list $sram_fast $sram_slow] }
    default { error "unknown corner role $sram_role" }
}
set sram_early [expr {0.90 * [lindex $sram_scale 0]}]
set sram_late [expr {1.10 * [lindex $sram_scale 1]}]
set_timing_derate -early -cell_delay $sram_early $srams
set_timing_derate -late -cell_delay $sram_late $srams
set_timing_derate -late -cell_check $sram_late $srams
