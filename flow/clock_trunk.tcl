# pix_clk trunk from the east pin to the core centre, then the trees below

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# A clock cell driven by the net, which takes over all the net's loads
# The new net is named apart from the cell, since a netlist can't give a
# cell and a net one name.
proc insert_clock_cell { block net master name x y } {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block ${name}_out]
  $driven setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { $iterm connect $net }
    if { [$iterm isOutputSignal] } { $iterm connect $driven }
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  list $inst $driven
}

# Trunk
# The first cell sits just inside the pin and the last one at the core
# centre, with equal spans between them along the pin's row, which runs
# through the channel between the line and row buffers. Inverters cost one
# stage each where a buffer costs two, so the trunk is an even number of
# them. Its cells are marked dont_touch, so the tree builder starts from
# the centre.
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set clock_port [$block findBTerm pix_clk]
lassign [bterm_centre $clock_port] pin_x pin_y
set first_x [expr { $pin_x - $::env(CLOCK_TRUNK_INSET) }]
set spans [expr { max(1, int(ceil(abs($first_x - $centre_x) / $::env(CLOCK_TRUNK_SPAN)))) }]
if { $spans % 2 == 0 } {
  incr spans
}
set net [$clock_port getNet]
set trunk {}
for { set stage 0 } { $stage <= $spans } { incr stage } {
  set x [expr { $first_x + ($centre_x - $first_x) * $stage / $spans }]
  set y [expr { $pin_y + ($centre_y - $pin_y) * $stage / $spans }]
  lassign [insert_clock_cell $block $net $master clock_trunk_$stage $x $y] inst net
  lappend trunk $inst
}
set tap_net $net
set_dont_touch [lmap inst $trunk { $inst getName }]
utl::info FLW 1001 [format "pix_clk trunk: %d cells from (%.1f, %.1f) to (%.1f, %.1f) um." \
  [llength $trunk] $first_x $pin_y $centre_x $centre_y]

# Clock gates split by location
# A gate whose registers spread over more than CLOCK_GATE_REGION um gets a
# copy for each square of that size that holds registers. Squares with
# fewer than CLOCK_GATE_LEAST registers join the nearest larger group when
# its centre lies within CLOCK_GATE_JOIN um, and get a copy of their own
# otherwise. Each copy takes the same clock, enable and test enable, so the
# function is unchanged, and the gated trees stay local.
# Every gate and copy then stands at the centre of its registers, also a
# gate whose registers lie in one square: left where placement put it, by
# its enable logic, a gate stood up to 225 um from its registers, and its
# gated tree was the deepest branch of the whole tree (run record
# clock-tree-2).
proc centre_of { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
}

# A group of more than CLOCK_GATE_MOST registers is cut in two at the
# median of its longer side, again until none is larger, so that no gated
# tree needs more than about two levels.
proc split_groups { groups most } {
  set done {}
  while { [llength $groups] } {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if { [llength $group] <= $most } {
      lappend done $group
      continue
    }
    set points {}
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis [expr { $width >= $height ? 1 : 2 }]
    set points [lsort -integer -index $axis $points]
    set half [expr { [llength $points] / 2 }]
    lappend groups [lmap point [lrange $points 0 [expr { $half - 1 }]] { lindex $point 0 }]
    lappend groups [lmap point [lrange $points $half end] { lindex $point 0 }]
  }
  return $done
}

set region [expr { round($::env(CLOCK_GATE_REGION) * $dbu) }]
set join [expr { round($::env(CLOCK_GATE_JOIN) * $dbu) }]
set centred 0
set gates {}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set box [[$iterm getInst] getBBox]
    dict lappend groups "[expr { [$box xMin] / $region }],[expr { [$box yMin] / $region }]" $iterm
  }
  if { ![dict size $groups] } { continue }
  if { [dict size $groups] == 1 } {
    set large [dict values $groups]
    incr centred
  } else {
    set large {}
    set small {}
    foreach key [dict keys $groups] {
      if { [llength [dict get $groups $key]] >= $::env(CLOCK_GATE_LEAST) } {
        lappend large [dict get $groups $key]
      } else {
        lappend small [dict get $groups $key]
      }
    }
    if { ![llength $large] } {
      set large [list [lindex $small 0]]
      set small [lrange $small 1 end]
    }
    set large_centres [lmap group $large { centre_of $group }]
    foreach group $small {
      lassign [centre_of $group] x y
      set nearest 0
      set best ""
      for { set i 0 } { $i < [llength $large_centres] } { incr i } {
        lassign [lindex $large_centres $i] gx gy
        set distance [expr { abs($gx - $x) + abs($gy - $y) }]
        if { $best == "" || $distance < $best } {
          set best $distance
          set nearest $i
        }
      }
      if { $best <= $join } {
        lset large $nearest [concat [lindex $large $nearest] $group]
      } else {
        lappend large $group
        lappend large_centres [list $x $y]
      }
    }
  }
  set large [split_groups $large $::env(CLOCK_GATE_MOST)]
  set large [lsort -decreasing -command { apply {{a b} { expr { [llength $a] - [llength $b] } }} } $large]

  lassign [centre_of [lindex $large 0]] x y
  $gate setLocation [expr { round($x) }] [expr { round($y) }]
  set index 0
  foreach group [lrange $large 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [centre_of $group] x y
    $copy setLocation [expr { round($x) }] [expr { round($y) }]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 1003 "$copies copies of [llength $gates] clock gates placed by their registers;\
  $centred gates had their registers in one square."

# Tap tree below the trunk
# With CLOCK_TAP_LEVELS set, the trunk's end drives a designed tree of
# CLOCK_TAP_CELL cells in place of the builder's upper levels. Each level
# halves its parent's region across the longer side; the centre of each
# half, moved off any macro, is that node's point. Every sink goes to the
# nearest leaf point, and the builder works on the leaf nets alone. The
# builder's own first splits followed the spread of the sinks and moved by
# 0.15 to 0.25 ns between placements (run record clock-tree-2).
# Each cell stands at its parent's point and drives the wire out to its own
# point, so that it carries one branch: with a cell at its own point driving
# both its branches, a clkinv_16 took 0.5 ns a stage at the slow corner and
# the tree came out 0.57 ns later on placement estimates.
# A tap with fewer than CLOCK_TAP_LEAST sinks is left out and its sinks go
# to the nearest kept tap: the builder does not balance taps against each
# other, and a tap of a few macro pins alone comes out far earlier.
set tap_nets [list $tap_net]
if { [info exists ::env(CLOCK_TAP_LEVELS)] } {
  set levels $::env(CLOCK_TAP_LEVELS)
  set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
  if { [string match *inv* [$tap_master getName]] && $levels % 2 } {
    utl::error FLW 1005 "CLOCK_TAP_LEVELS is $levels: an odd number of inverter levels would invert pix_clk."
  }

  # Macro boxes with their clearance, in um
  set clearance $::env(CLOCK_TAP_CLEARANCE)
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr { [$box xMin] / double($dbu) - $clearance }] [expr { [$box yMin] / double($dbu) - $clearance }] \
        [expr { [$box xMax] / double($dbu) + $clearance }] [expr { [$box yMax] / double($dbu) + $clearance }]]
    }
  }

  # A point inside a macro's clearance moves to the nearest side of it
  proc off_macros { x y boxes } {
    for { set pass 0 } { $pass < 4 } { incr pass } {
      set moved 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } { continue }
        set sides [lsort -real -index 0 [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
          [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]]
        lassign [lindex $sides 0] distance x y
        set moved 1
      }
      if { !$moved } { break }
    }
    list $x $y
  }

  # Sinks of the trunk's end: gate inputs, free registers and macro pins
  set sinks {}
  foreach iterm [$tap_net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }

  # Median of the sinks' coordinates inside a box, along x (index 1) or y (2)
  proc sink_median { sinks x0 y0 x1 y1 index fallback } {
    set values {}
    foreach sink $sinks {
      lassign $sink - x y
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        lappend values [lindex $sink $index]
      }
    }
    if { ![llength $values] } { return $fallback }
    lindex [lsort -real $values] [expr { [llength $values] / 2 }]
  }

  # Planned points: one node a region, children at the centres of its halves
  # With CLOCK_TAP_SPLIT = median, a region is cut at the median of its
  # sinks and each tap stands at the median point of its half's sinks, so
  # that the leaves carry alike numbers of sinks.
  set median_split [expr { [info exists ::env(CLOCK_TAP_SPLIT)] && $::env(CLOCK_TAP_SPLIT) eq "median" }]
  set core_x0 [expr { [$core xMin] / double($dbu) }]
  set core_y0 [expr { [$core yMin] / double($dbu) }]
  set core_x1 [expr { [$core xMax] / double($dbu) }]
  set core_y1 [expr { [$core yMax] / double($dbu) }]
  set nodes [list [list -1 $core_x0 $core_y0 $core_x1 $core_y1 $centre_x $centre_y]]
  set level_nodes [list 0]
  for { set level 1 } { $level <= $levels } { incr level } {
    set next {}
    foreach parent $level_nodes {
      lassign [lindex $nodes $parent] - x0 y0 x1 y1
      if { $x1 - $x0 >= $y1 - $y0 } {
        set cut [expr { ($x0 + $x1) / 2.0 }]
        if { $median_split } { set cut [sink_median $sinks $x0 $y0 $x1 $y1 1 $cut] }
        set halves [list [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]]
      } else {
        set cut [expr { ($y0 + $y1) / 2.0 }]
        if { $median_split } { set cut [sink_median $sinks $x0 $y0 $x1 $y1 2 $cut] }
        set halves [list [list $x0 $y0 $x1 $cut] [list $x0 $cut $x1 $y1]]
      }
      foreach half $halves {
        lassign $half hx0 hy0 hx1 hy1
        set x [expr { ($hx0 + $hx1) / 2.0 }]
        set y [expr { ($hy0 + $hy1) / 2.0 }]
        if { $median_split } {
          set x [sink_median $sinks $hx0 $hy0 $hx1 $hy1 1 $x]
          set y [sink_median $sinks $hx0 $hy0 $hx1 $hy1 2 $y]
        }
        lassign [off_macros $x $y $macro_boxes] x y
        lappend nodes [list $parent $hx0 $hy0 $hx1 $hy1 $x $y]
        lappend next [expr { [llength $nodes] - 1 }]
      }
    }
    set level_nodes $next
  }

  # Sinks to the nearest kept tap
  proc nearest_tap { x y taps nodes } {
    set best ""
    foreach tap $taps {
      lassign [lrange [lindex $nodes $tap] 5 6] tx ty
      set distance [expr { abs($tx - $x) + abs($ty - $y) }]
      if { $best == "" || $distance < $best } {
        set best $distance
        set nearest $tap
      }
    }
    return $nearest
  }
  set taps $level_nodes
  while { 1 } {
    set counts [dict create]
    foreach tap $taps { dict set counts $tap 0 }
    foreach sink $sinks {
      dict incr counts [nearest_tap [lindex $sink 1] [lindex $sink 2] $taps $nodes]
    }
    lassign [lsort -integer -stride 2 -index 1 $counts] lightest least
    if { [llength $taps] == 1 || $least >= $::env(CLOCK_TAP_LEAST) } { break }
    set taps [lsearch -all -inline -not -exact $taps $lightest]
  }

  # Cells of the kept taps and of the nodes above them
  set used [dict create 0 $tap_net]
  foreach tap $taps {
    set chain {}
    for { set node $tap } { ![dict exists $used $node] } { set node [lindex $nodes $node 0] } {
      set chain [linsert $chain 0 $node]
    }
    foreach node $chain {
      set parent [lindex $nodes $node 0]
      lassign [lrange [lindex $nodes $parent] 5 6] x y
      set inst [odb::dbInst_create $block $tap_master clock_tap_$node]
      set output [odb::dbNet_create $block clock_tap_${node}_out]
      $output setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } { $iterm connect [dict get $used $parent] }
        if { [$iterm isOutputSignal] } { $iterm connect $output }
      }
      $inst setLocation [expr { round($x * $dbu - [$tap_master getWidth] / 2) }] [expr { round($y * $dbu - [$tap_master getHeight] / 2) }]
      $inst setPlacementStatus PLACED
      set_dont_touch [$inst getName]
      dict set used $node $output
    }
  }
  foreach sink $sinks {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect [dict get $used [nearest_tap $x $y $taps $nodes]]
  }
  set tap_nets [lmap tap $taps { dict get $used $tap }]
  foreach tap $taps {
    lassign [lrange [lindex $nodes $tap] 5 6] x y
    utl::info FLW 1006 [format "pix_clk tap clock_tap_%d towards (%.1f, %.1f) um: %d sinks." $tap $x $y \
      [expr { [llength [[dict get $used $tap] getITerms]] - 1 }]]
  }
}

# Gated nets
# Each gate, and each copy, drives the tree built behind it. A clock buffer
# beside each gate, once used to keep far tree cells off the weak gate cell,
# is not needed now that every gated tree is local to its square, and it
# added a stage to every gated branch, which the rest of the tree then had
# to match: 0.5 ns more insertion delay at the slow corner.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
detailed_placement

# Gated trees first
# The tree builder balances the gates against the other registers only if
# the trees behind them already stand, so those are built first. They are
# built of buffers alone: the stock step after this hook copies every clock
# inverter once for each of its loads, which turned each leaf inverter of
# these trees into one inverter a register, 49 on one net, with 1.47 ns
# edges at the slow corner.
clock_tree_synthesis -clk_nets $gated_nets -no_inverters {*}$::env(CLOCK_TREE_ARGS)

# Trees below the trunk and on pclk, built by the flow's own call
set clock_nets [concat [lmap net $tap_nets { $net getName }] [[[$block findBTerm pclk] getNet] getName]]
utl::info FLW 1002 "Trees on [llength $gated_nets] gated nets; the trunk's tap net and pclk follow."
set ::env(CTS_ARGS) [concat [list -clk_nets $clock_nets] $::env(CLOCK_TREE_ARGS)]
