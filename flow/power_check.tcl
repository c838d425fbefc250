# Supplies joined, and the points where the top feeds them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every supply pin on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] } {
  utl::error FLW 940 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]."
}
foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_REPORTS)/grid_$net.rpt
}

# Source points
# The top's met5 straps continue into the block at its west and east edges,
# so each strap is fed 1 um inside either end.
file mkdir $::env(FLOW_REPORTS)
set sources [open $::env(FLOW_REPORTS)/power_sources.toml w]
foreach net {VPWR VGND} {
  set straps [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "met5" } { continue }
      set y [expr { ([$wire yMin] + [$wire yMax]) / 2 }]
      set ends [list [$wire xMin] [$wire xMax]]
      if { [dict exists $straps $y] } {
        lassign [dict get $straps $y] west east
        set ends [list [expr { min($west, [$wire xMin]) }] [expr { max($east, [$wire xMax]) }]]
      }
      dict set straps $y $ends
    }
  }
  if { ![dict size $straps] } {
    utl::error FLW 941 "No met5 straps on $net."
  }
  set points {}
  foreach y [lsort -integer [dict keys $straps]] {
    lassign [dict get $straps $y] west east
    lappend points [format {["met5", %.3f, %.3f], ["met5", %.3f, %.3f]} \
      [expr { $west / double($dbu) + 1.0 }] [expr { $y / double($dbu) }] \
      [expr { $east / double($dbu) - 1.0 }] [expr { $y / double($dbu) }]]
  }
  puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
