# Spare cell groups
# A group stands where registers are, so that a late fix finds its gates
# within SPARE_RADIUS of any register, and within SPARE_CONTROL_RADIUS in the
# control modules, whose fixes are the likely ones. Groups are laid out by a
# greedy cover: the first register (south to north) that no group reaches
# seeds a group at the register nearest to the mean of its uncovered
# neighbours, so the group stands in a row among them and not over a macro.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr { $::env(SPARE_RADIUS) * $dbu }]
set control_radius [expr { $::env(SPARE_CONTROL_RADIUS) * $dbu }]

proc spare_is_control { name } {
  foreach module $::env(SPARE_CONTROL_MODULES) {
    if { [string match "${module}.*" $name] } { return 1 }
  }
  return 0
}

# Registers of the standard-cell area
set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if { [[$inst getMaster] getType] != "CORE" } { continue }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set reach [expr { [spare_is_control [$inst getName]] ? $control_radius : $radius }]
  lappend registers [list $x $y $reach]
}
set registers [lsort -integer -index 0 $registers]
set registers [lsort -integer -index 1 $registers]
set count [llength $registers]
if { $count == 0 } {
  utl::error FLW 983 "Spare cells: no placed register found."
}

# Greedy cover
set covered [lrepeat $count 0]
set centres {}
for { set seed 0 } { $seed < $count } { incr seed } {
  if { [lindex $covered $seed] } { continue }
  lassign [lindex $registers $seed] seed_x seed_y seed_reach
  set half [expr { $seed_reach / 2.0 }]

  set sum_x 0.0
  set sum_y 0.0
  set near 0
  for { set i 0 } { $i < $count } { incr i } {
    if { [lindex $covered $i] } { continue }
    lassign [lindex $registers $i] x y
    if { hypot($x - $seed_x, $y - $seed_y) <= $half } {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr near
    }
  }
  set mean_x [expr { $sum_x / $near }]
  set mean_y [expr { $sum_y / $near }]

  set best $seed
  set best_distance inf
  foreach i [lsearch -all -exact $covered 0] {
    lassign [lindex $registers $i] x y
    set distance [expr { hypot($x - $mean_x, $y - $mean_y) }]
    if { $distance < $best_distance && hypot($x - $seed_x, $y - $seed_y) <= $half } {
      set best $i
      set best_distance $distance
    }
  }
  lassign [lindex $registers $best] centre_x centre_y
  lappend centres [list $centre_x $centre_y]

  for { set i 0 } { $i < $count } { incr i } {
    if { [lindex $covered $i] } { continue }
    lassign [lindex $registers $i] x y reach
    if { hypot($x - $centre_x, $y - $centre_y) <= $reach } {
      lset covered $i 1
    }
  }
}

# Groups
# Every input is tied low by the group's own tie cell, and outputs stay
# open. Gates are dont_touch so that repair leaves them alone; the flop is
# not, because the tree builder stops on a dont_touch register.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set cells 0
set area 0.0
set report [open $::env(FLOW_REPORTS)/spare_cells.txt w]
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format "spare_%03d" $group]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm LO] connect $low
  $tie setLocation [expr { int($centre_x) }] [expr { int($centre_y) }]
  $tie setPlacementStatus PLACED
  set members [list $tie]

  set position 1
  foreach entry $::env(SPARE_MIX) {
    lassign [split $entry =] kind master_name
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 984 "Spare cells: no master $master_name."
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } { continue }
      if { [$mterm getIoType] == "INPUT" } {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    set x [expr { int($centre_x + (($position % 6) - 3) * 3 * $dbu) }]
    set y [expr { int($centre_y + (($position / 6) - 1) * $row_height) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend members $inst
    incr position
  }
  foreach inst $members {
    if { ![string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1

  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    incr cells
  }
  puts $report [format "%s %.2f %.2f %d" $prefix [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }] [llength $members]]
  incr group
}
close $report
global_connect
utl::info FLW 985 [format "Spare cells: %d groups of %d cells, %d cells, %.1f um2, for %d registers." \
  $group [expr { $cells / $group }] $cells $area $count]
