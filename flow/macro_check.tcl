# Legal macros or no floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set keepout [expr { round($::env(MACRO_EAST_KEEPOUT) * $dbu) }]
set spacing [expr { round($::env(MACRO_SPACING) * $dbu) }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend faults "$name is not placed"
  }
  if { [lsearch -exact {R0 R180 MX MY} [$inst getOrient]] < 0 } {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [$box xMax] > [$core xMax] - $keepout } {
    lappend faults "$name is within $::env(MACRO_EAST_KEEPOUT) um of the east edge"
  }
  foreach other $macros {
    if { $other == $inst } { continue }
    set near [$other getBBox]
    set apart_x [expr { max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax]) }]
    set apart_y [expr { max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax]) }]
    if { max($apart_x, $apart_y) < $spacing } {
      lappend faults "$name is closer than $::env(MACRO_SPACING) um to [$other getName]"
    }
  }
}

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/macros.txt w]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
foreach fault $faults {
  puts $report "fault $fault"
}
close $report

if { [llength $faults] } {
  foreach fault $faults {
    puts "Macro fault: $fault"
  }
  utl::error FLW 930 "[llength $faults] macro faults; see $::env(FLOW_REPORTS)/macros.txt"
}
utl::info FLW 931 "[llength $macros] macros are legal."
write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def
