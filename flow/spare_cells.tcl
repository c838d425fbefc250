# Spare cell groups
# A group stands where registers are, so that a late fix finds its gates
# near any register. A group stands at a register, so it stands in a row
# among registers and not over a macro. Release 1.2 seeded each group at
# the first register (south to north) that no group reached, and release
# 1.6 places each where it reaches the most registers still uncovered.
#
# Two covers are made. The first places full groups (SPARE_MIX) so that
# every register has one within its module's reach (SPARE_REACHES, a list
# of module=um with * for the rest). The second adds near groups of a
# smaller mix (SPARE_NEAR_MIX) where a register of SPARE_NEAR_REACHES has
# no group of either kind within that shorter reach: a fix there is driven
# by the small cells beside the register, which hold the slew limit over
# a short wire only. Both covers place each group where it reaches the most
# registers still uncovered (spare_cover_most); the seeded cover below
# serves the groups added after legalization.
#
# Detailed placement can then push a register out of its near reach: in
# revision A's layout with the tracker's row settings, a register-file flop
# moved 13 um and ended 37.4 um from a group, over the floorplan check's
# 27 + 5 um (run record release-1.6). After legalization the script runs
# again with spare_topup set (flow/spare_topup.tcl): every register of a
# module with a near reach that lies more than SPARE_TOPUP_ALLOWANCE um
# beyond it seeds a near group, and only the new cells are then legalized.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_setting { name } {
  if { ![info exists ::env($name)] } {
    utl::error FLW 986 "Spare cells: $name is not set."
  }
  return $::env($name)
}

# Reach of a register by its module: the first entry whose module prefixes
# the name, else the * entry; -1 when the list has none.
proc spare_reach { reaches name } {
  foreach entry $reaches {
    lassign [split $entry =] module um
    if { $module != "*" && [string match "${module}.*" $name] } { return $um }
  }
  foreach entry $reaches {
    lassign [split $entry =] module um
    if { $module == "*" } { return $um }
  }
  return -1
}

# Registers of the standard-cell area: x, y, name
set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if { [[$inst getMaster] getType] != "CORE" } { continue }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend registers [list $x $y [$inst getName]]
}

# Clock gates, where SPARE_COVER_GATES is set: a fix to a gate's enable needs
# spares as near as a register's does, and the floorplan check counts gates
# as registers. The timer's register list leaves them out.
if { [info exists ::env(SPARE_COVER_GATES)] && $::env(SPARE_COVER_GATES) } {
  foreach inst [$block getInsts] {
    if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } { continue }
    set box [$inst getBBox]
    lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$inst getName]]
  }
}
set registers [lsort -integer -index 0 $registers]
set registers [lsort -integer -index 1 $registers]
if { [llength $registers] == 0 } {
  utl::error FLW 983 "Spare cells: no placed register found."
}

# Greedy cover of the registers that have a reach in the list, around the
# centres that already stand; returns the new centres.
proc spare_cover { registers reaches dbu existing } {
  set points {}
  foreach register $registers {
    lassign $register x y name
    set um [spare_reach $reaches $name]
    if { $um < 0 } { continue }
    set reach [expr { $um * $dbu }]
    set near 0
    foreach centre $existing {
      lassign $centre cx cy
      if { hypot($x - $cx, $y - $cy) <= $reach } { set near 1; break }
    }
    if { !$near } { lappend points [list $x $y $reach] }
  }
  set count [llength $points]
  set covered [lrepeat $count 0]
  set centres {}
  for { set seed 0 } { $seed < $count } { incr seed } {
    if { [lindex $covered $seed] } { continue }
    lassign [lindex $points $seed] seed_x seed_y seed_reach
    set around $seed_reach

    set sum_x 0.0
    set sum_y 0.0
    set near 0
    for { set i 0 } { $i < $count } { incr i } {
      if { [lindex $covered $i] } { continue }
      lassign [lindex $points $i] x y
      if { hypot($x - $seed_x, $y - $seed_y) <= $around } {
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
      lassign [lindex $points $i] x y
      set distance [expr { hypot($x - $mean_x, $y - $mean_y) }]
      if { $distance < $best_distance && hypot($x - $seed_x, $y - $seed_y) <= $around } {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $points $best] centre_x centre_y
    lappend centres [list $centre_x $centre_y]

    for { set i 0 } { $i < $count } { incr i } {
      if { [lindex $covered $i] } { continue }
      lassign [lindex $points $i] x y reach
      if { hypot($x - $centre_x, $y - $centre_y) <= $reach } {
        lset covered $i 1
      }
    }
  }
  return $centres
}

# Cover by the most reached: each new group stands at the register, among
# those with a reach, that reaches the most registers still uncovered. On
# revision A's placement with the tracker's row settings, the seeded cover
# above took 56 near groups, and with the one added after legalization the
# spare cells came to 2.00% of the placed cell area, over the 2% bound.
# Registers are bucketed by the longest reach, so that each candidate is
# tested against its neighbourhood only.
proc spare_cover_most { registers reaches dbu existing } {
  set points {}
  set candidates {}
  set size 0.0
  foreach register $registers {
    lassign $register x y name
    set um [spare_reach $reaches $name]
    if { $um < 0 } { continue }
    set reach [expr { $um * $dbu }]
    lappend candidates [list $x $y]
    set near 0
    foreach centre $existing {
      lassign $centre cx cy
      if { hypot($x - $cx, $y - $cy) <= $reach } { set near 1; break }
    }
    if { !$near } {
      lappend points [list $x $y $reach]
      set size [expr { max($size, $reach) }]
    }
  }
  set count [llength $points]
  if { $count == 0 } { return {} }

  set buckets [dict create]
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend buckets "[expr { int(floor($x / $size)) }],[expr { int(floor($y / $size)) }]" $index
    incr index
  }

  # Points that each candidate reaches, and the candidates that reach each point
  set reached {}
  set counts {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set column [expr { int(floor($cx / $size)) }]
    set row [expr { int(floor($cy / $size)) }]
    set list {}
    for { set i -1 } { $i <= 1 } { incr i } {
      for { set j -1 } { $j <= 1 } { incr j } {
        set key "[expr { $column + $i }],[expr { $row + $j }]"
        if { ![dict exists $buckets $key] } { continue }
        foreach point [dict get $buckets $key] {
          lassign [lindex $points $point] x y reach
          if { hypot($x - $cx, $y - $cy) <= $reach } {
            lappend list $point
            lappend reachers($point) $index
          }
        }
      }
    }
    lappend reached $list
    lappend counts [llength $list]
    incr index
  }

  set covered [lrepeat $count 0]
  set left $count
  set centres {}
  while { $left > 0 } {
    set best -1
    set best_count 0
    set index 0
    foreach reach_count $counts {
      if { $reach_count > $best_count } {
        set best $index
        set best_count $reach_count
      }
      incr index
    }
    if { $best < 0 } {
      utl::error FLW 990 "Spare cells: $left registers lie out of reach of every candidate centre."
    }
    lappend centres [lindex $candidates $best]
    foreach point [lindex $reached $best] {
      if { [lindex $covered $point] } { continue }
      lset covered $point 1
      incr left -1
      foreach candidate $reachers($point) {
        lset counts $candidate [expr { [lindex $counts $candidate] - 1 }]
      }
    }
  }
  return $centres
}

set topup [expr { [info exists spare_topup] && $spare_topup }]
set group 0
if { !$topup } {
  set full_centres [spare_cover_most $registers [spare_setting SPARE_REACHES] $dbu {}]
  set near_centres {}
  if { [spare_setting SPARE_NEAR_REACHES] != "" } {
    set near_centres [spare_cover_most $registers [spare_setting SPARE_NEAR_REACHES] $dbu $full_centres]
  }
} else {
  # Centres of the legalized groups
  set members [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_([0-9]{3})_} [$inst getName] -> number] } { continue }
    set box [$inst getBBox]
    dict lappend members $number [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  if { [dict size $members] == 0 } {
    utl::error FLW 987 "Spare cells: the placement holds no spare groups to add to."
  }
  set standing {}
  dict for {number points} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    lappend standing [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
    set group [expr { max($group, [scan $number %d] + 1) }]
  }
  set allowance [spare_setting SPARE_TOPUP_ALLOWANCE]
  set reaches {}
  foreach entry [spare_setting SPARE_NEAR_REACHES] {
    lassign [split $entry =] module um
    lappend reaches "$module=[expr { $um + $allowance }]"
  }
  set full_centres {}
  set near_centres [spare_cover $registers $reaches $dbu $standing]
  if { [llength $near_centres] == 0 } {
    utl::info FLW 988 "Spare cells: every register stands within its near reach and $allowance um after legalization."
    return
  }
}

# Groups
# Every input is tied low by the group's own tie cell, and outputs stay
# open. Gates are dont_touch so that repair leaves them alone; the flop is
# not, because the tree builder stops on a dont_touch register.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells 0
set area 0.0
set report [open $::env(FLOW_REPORTS)/spare_cells.txt [expr { $topup ? "a" : "w" }]]
foreach {kind_name centres mix} [list full $full_centres [spare_setting SPARE_MIX] \
                                      near $near_centres [spare_setting SPARE_NEAR_MIX]] {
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
    foreach entry $mix {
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

    set group_area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set group_area [expr { $group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
      incr cells
    }
    set area [expr { $area + $group_area }]
    puts $report [format "%s %s %.2f %.2f %d %.1f" $prefix $kind_name [expr { $centre_x / double($dbu) }] \
      [expr { $centre_y / double($dbu) }] [llength $members] $group_area]
    incr group
  }
}
close $report
global_connect
if { $topup } {
  detailed_placement
  optimize_mirroring
  utl::info FLW 989 [format "Spare cells: %d near groups added after legalization, %d cells, %.1f um2." \
    [llength $near_centres] $cells $area]
  return
}
utl::info FLW 985 [format "Spare cells: %d full and %d near groups, %d cells, %.1f um2, for %d registers." \
  [llength $full_centres] [llength $near_centres] $cells $area [llength $registers]]
