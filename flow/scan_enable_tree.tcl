# scan_en buffer tree by location
# scan_en reaches every scan flop and clock gate. Left to repair, it is
# buffered like any long net, at some 20 loads a buffer. Here the tree is
# built in two levels over the placed loads, leaves of at most
# SCAN_ENABLE_LEAF loads at their centre and one level of at most
# SCAN_ENABLE_BRANCH leaves above them, so that repair only buffers the
# trunk.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return $iterm }
  }
  return NULL
}

proc repeater_kind { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__((clk)?inv|bufinv)_} $name] } { return inv }
  if { [regexp {^sky130_fd_sc_hd__((clk)?buf|bufbuf)_} $name] } { return buf }
  return ""
}

proc location_of { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Halves a list of {iterm x y} along its longer side until each part holds
# at most $most items
proc split_by_place { items most } {
  if { [llength $items] <= $most } { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $most] \
    [split_by_place [lrange $sorted $half end] $most]
}

proc centre_of { items } {
  set x 0
  set y 0
  foreach item $items {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  list [expr { $x / [llength $items] }] [expr { $y / [llength $items] }]
}

# Root: the net behind the port's own buffer
set root [[$block findBTerm scan_en] getNet]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match input* [$inst getName]] && [repeater_kind $inst] == "buf" } {
    set root [[output_of $inst] getNet]
    break
  }
}

# Loads below the root through repair's buffers and inverter pairs
set repeaters {}
set loads {}
set nets [list [list $root 0]]
while { [llength $nets] } {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if { $kind != "" } {
        lappend repeaters $inst
        lappend next [list [[output_of $inst] getNet] [expr { $kind == "inv" ? !$inverted : $inverted }]]
      } elseif { $inverted } {
        utl::error FLW 972 "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted."
      } else {
        lappend loads $iterm
      }
    }
  }
  set nets $next
}

# Repair's repeaters go, and every load joins the root
foreach inst $repeaters {
  set net [[output_of $inst] getNet]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  if { [llength [$net getITerms]] == 0 } { odb::dbNet_destroy $net }
}
foreach iterm $loads {
  if { [$iterm getNet] != $root } {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $root
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } { odb::dbNet_destroy $old }
  }
}

# Leaves, then branches
set items [lmap iterm $loads { concat [list $iterm] [location_of $iterm] }]
set leaves {}
set index 0
foreach group [split_by_place $items $::env(SCAN_ENABLE_LEAF)] {
  lassign [centre_of $group] x y
  set pins [lmap item $group { lindex $item 0 }]
  set buffer [insert_buffer -load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -buffer_cell $::env(SCAN_ENABLE_LEAF_CELL) -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name scan_enable_leaf_$index -net_name scan_enable_leaf_$index]
  lappend leaves [list [input_of [$block findInst [get_full_name $buffer]]] $x $y]
  incr index
}
set branches 0
foreach group [split_by_place $leaves $::env(SCAN_ENABLE_BRANCH)] {
  lassign [centre_of $group] x y
  set pins [lmap item $group { lindex $item 0 }]
  insert_buffer -load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -buffer_cell $::env(SCAN_ENABLE_BRANCH_CELL) -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name scan_enable_branch_$branches -net_name scan_enable_branch_$branches
  incr branches
}
set_dont_touch [get_cells scan_enable_*]
utl::info FLW 973 "scan_en: [llength $repeaters] repair cells replaced by $index leaves and $branches branches over [llength $loads] loads."
