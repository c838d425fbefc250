# The counter change of revisions A1 and B1 from spare cells, on a copy of
# revision A's or revision B's routed database, with no cell added, moved or
# resized and the upper masks held

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "counter ECO: $name is not set"
  }
  return $::env($name)
}

read_db [setting REVA1_START]
define_corners slow fast
foreach lib [setting REVA1_SLOW_LIBS] { read_liberty -corner slow $lib }
foreach lib [setting REVA1_FAST_LIBS] { read_liberty -corner fast $lib }
source [setting REVA1_RC]
source [setting REVA1_ROUTE_HOOKS]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [setting REVA1_REPORTS]
set held_layers [setting REVA1_HELD_LAYERS]
set revision [setting REVA1_REVISION]
file mkdir $reports

# Names as the cone script writes them, without DEF escapes
proc plain { name } { string map {\\ {}} $name }

set instances {}
foreach inst [$block getInsts] { dict set instances [plain [$inst getName]] $inst }
set nets {}
foreach net [$block getNets] { dict set nets [plain [$net getName]] $net }

# Base
# Revision B's layout holds its ECO's revb_ cells and has m_def_tvalid in
# the south half of the east edge; revision A's has neither. A start that
# does not match the named base is refused before any edit.
set base [setting REVA1_BASE]
set base_cells [llength [lsearch -all -glob [dict keys $instances] revb_*]]
set pin_box [[lindex [[$block findBTerm m_def_tvalid] getBPins] 0] getBBox]
set die [$block getDieArea]
set pin_south [expr { [$pin_box yMin] < ([$die yMin] + [$die yMax]) / 2 }]
set base_found [expr { $base_cells > 0 && $pin_south ? "revB" : $base_cells == 0 && !$pin_south ? "revA" : "neither" }]
utl::info FLW 1215 "Revision $::revision: start has $base_cells revb_ cells and m_def_tvalid in the [expr { $pin_south ? "south" : "north" }]\
  half of the east edge ($base_found); the base is $base."
if { $base ni { revA revB } || $base_found != $base } {
  utl::error FLW 1216 "Revision $::revision: the start is not the layout of $base."
}

# Plan
# Outside the spares, only a flop's D pin may take another net.
set outside {}
set plan [open [setting REVA1_PLAN]]
foreach line [split [read $plan] \n] {
  if { [string match "#*" $line] || [string trim $line] == "" } { continue }
  lassign $line instance pin name
  if { [string match spare_* $instance] || ![dict exists $instances $instance] } { continue }
  if { $pin != "D" || ![[[dict get $instances $instance] getMaster] isSequential] } { lappend outside "$instance/$pin" }
}
close $plan
if { [llength $outside] } {
  utl::error FLW 1217 "Revision $::revision: the plan changes pins of cells outside the spares: [lrange $outside 0 9]"
}

proc any_held { layers } {
  foreach layer $layers {
    if { $layer in $::held_layers } { return 1 }
  }
  return 0
}

# Layers of a via's boxes, the cut among them
proc via_layers { via } {
  global via_layers
  set name [$via getName]
  if { ![info exists via_layers($name)] } {
    set via_layers($name) [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
  }
  return $via_layers($name)
}

proc via_cut { via } {
  foreach name [via_layers $via] {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if { [$layer getType] == "CUT" } { return $layer }
  }
  return "NULL"
}

# Shapes of a net's wire, each as text; with held 1 only those on the held
# layers, a via counting when any of its layers is held
proc wire_shapes { net held } {
  global held_layers
  set wire [$net getWire]
  if { $wire == "NULL" } { return {} }
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } { set via [$shape getVia] }
      set layers [via_layers $via]
      set text "[$via getName] [$shape getViaXY]"
    } else {
      set box [$shape getBox]
      set layers [list [[$shape getTechLayer] getName]]
      set text "[lindex $layers 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if { !$held || [any_held $layers] } {
      lappend found $text
    }
  }
  return [lsort $found]
}

proc all_wires { held } {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set shapes [wire_shapes $net $held]
    if { [llength $shapes] } { dict set result [$net getName] $shapes }
  }
  return $result
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Timing, functional mode
# Each corner's parasitics come from its extraction rules; the SDC follows
# them, because its port budgets follow the clock tree.
proc read_timing { name } {
  global reports
  foreach { corner rules } [list slow [setting REVA1_RULES_SLOW] fast [setting REVA1_RULES_FAST]] {
    extract_parasitics -ext_model_file $rules
    write_spef $reports/${name}_$corner.spef
  }
  foreach corner { slow fast } {
    read_spef -corner $corner $reports/${name}_$corner.spef
    file delete $reports/${name}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [setting REVA1_SDC]
  list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}

# Pins of the cells outside the spares, each with its net
proc fixed_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [expr { $net == "NULL" ? "" : [$net getName] }]
    }
  }
  return $pins
}

set start_pins [fixed_pins]
set start_faults [eco_wiring_faults]
set start_cells [cell_places]
set start_wires [all_wires 0]
set start_held [all_wires 1]
set start_timing [read_timing start]

# Edits
# Each line of the plan puts one pin on a net, and a net that the layout
# lacks is made. A net that loses a pin is routed again; one that only gains
# pins keeps its wire, and the router adds the branch. Spares and their tie
# nets are dont_touch, which the database enforces on their pins, so it is
# lifted for the edit.
global_route -start_incremental

set lost {}
set gained {}
set made {}
set spares_used {}

proc put_pin { instance pin name } {
  global block instances nets lost gained made
  if { ![dict exists $instances $instance] } { error "Revision $::revision: no instance $instance" }
  set inst [dict get $instances $instance]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } { error "Revision $::revision: $instance has no pin $pin" }
  if { [dict exists $nets $name] } {
    set net [dict get $nets $name]
  } else {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set nets $name $net
    lappend made $net
  }
  set old [$iterm getNet]
  if { $old == $net } { return }
  if { $old != "NULL" } { lappend lost $old }
  lappend gained $net
  set held {}
  foreach object [list $inst $old $net] {
    if { $object != "NULL" } {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach { object touch } $held { $object setDoNotTouch $touch }
}

set plan [open [setting REVA1_PLAN]]
foreach line [split [read $plan] \n] {
  if { [string match "#*" $line] || [string trim $line] == "" } { continue }
  lassign $line instance pin name
  put_pin $instance $pin $name
  if { [string match spare_* $instance] && [lsearch -exact $spares_used $instance] < 0 } {
    lappend spares_used $instance
  }
}
close $plan

# Pins outside the spares that took another net, but the flops' D pins
proc moved_pins {} {
  global start_pins
  set moved {}
  dict for { pin net } [fixed_pins] {
    if { [dict get $start_pins $pin] == $net } { continue }
    lassign $pin name mterm
    set inst [[ord::get_db_block] findInst $name]
    if { $mterm != "D" || ![[$inst getMaster] isSequential] } { lappend moved [join $pin /] }
  }
  return $moved
}

# Nets that keep their wires: those that only gained pins and are not new
proc kept_nets {} {
  global lost gained made released
  lmap net [lsort -unique [concat $gained $released]] {
    expr { $net in $lost || $net in $made ? [continue] : $net }
  }
}

proc rerouted_nets {} {
  global lost made
  lsort -unique [concat $lost $made]
}

proc clear_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  }
}

# Holding the other nets
# Every net that the edit does not touch becomes special for the route, its
# wire set aside and its shapes copied as special wires, so that the router
# neither moves it nor routes over it. Cuts on the held layers are barred
# everywhere but at the cuts that the kept nets already have, so that a new
# branch cannot reach the held metal through a cut of its own.
set set_aside {}
set barriers {}

# Nets whose wire runs over a pin of a spare that the edit uses on the
# layers of pin access, which must stay free to make way for the new
# connection; they keep their wires like the nets that gain pins
set released {}

proc release_around { names } {
  global block instances released lost gained
  set margin [expr { round([setting REVA1_ACCESS_MARGIN] * [$block getDbUnitsPerMicron]) }]
  set layers [setting REVA1_ACCESS_LAYERS]
  set boxes {}
  foreach name $names {
    set box [[dict get $instances $name] getBBox]
    lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  set touched [lsort -unique [concat $lost $gained]]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || $net in $touched || $net in $released } { continue }
    set wire [$net getWire]
    if { $wire == "NULL" } { continue }
    set found 0
    $shapes begin $wire
    while { !$found && [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } { set via [$shape getVia] }
        set names [via_layers $via]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      if { ![llength [lmap layer $names { expr { $layer in $layers ? $layer : [continue] } }]] } { continue }
      set rect [$shape getBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if { [$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1 } {
          set found 1
          break
        }
      }
    }
    if { $found } { lappend released $net }
  }
}

proc hold_others {} {
  global block set_aside lost gained released
  set touched [lsort -unique [concat $lost $gained $released]]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || $net in $touched } { continue }
    set wire [$net getWire]
    if { $wire == "NULL" } { continue }
    set copy [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $copy $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend set_aside $net $wire $copy
  }
}

proc release_others {} {
  global set_aside
  foreach { net wire copy } $set_aside {
    odb::dbSWire_destroy $copy
    $net clearSpecial
    $wire attach $net
  }
  set set_aside {}
}

proc bar_held_cuts {} {
  global block tech held_layers barriers
  set margin [expr { round([setting REVA1_CUT_WINDOW] * [$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name $held_layers {
    set layer [$tech findLayer $name]
    if { [$layer getType] != "CUT" } { continue }
    set windows {}
    foreach net [kept_nets] {
      set wire [$net getWire]
      if { $wire == "NULL" } { continue }
      $shapes begin $wire
      while { [$shapes next $shape] } {
        if { ![$shape isVia] } { continue }
        set via [$shape getTechVia]
        if { $via == "NULL" } { set via [$shape getVia] }
        if { [via_cut $via] != $layer } { continue }
        lassign [$shape getViaXY] x y
        lappend windows [list [expr { $x - $margin }] [expr { $y - $margin }] [expr { $x + $margin }] [expr { $y + $margin }]]
      }
    }
    # Columns between window edges, each barred above, below and between
    # its windows
    set edges [list [$die xMin] [$die xMax]]
    foreach window $windows { lappend edges [lindex $window 0] [lindex $window 2] }
    set edges [lsort -integer -unique $edges]
    for { set index 0 } { $index < [llength $edges] - 1 } { incr index } {
      set x1 [lindex $edges $index]
      set x2 [lindex $edges [expr { $index + 1 }]]
      set spans {}
      foreach window $windows {
        if { [lindex $window 0] < $x2 && [lindex $window 2] > $x1 } {
          lappend spans [list [lindex $window 1] [lindex $window 3]]
        }
      }
      set y [$die yMin]
      foreach span [lsort -integer -index 0 $spans] {
        if { [lindex $span 0] > $y } {
          lappend barriers [odb::dbObstruction_create $block $layer $x1 $y $x2 [lindex $span 0]]
        }
        set y [expr { max($y, [lindex $span 1]) }]
      }
      if { $y < [$die yMax] } {
        lappend barriers [odb::dbObstruction_create $block $layer $x1 $y $x2 [$die yMax]]
      }
    }
    utl::info FLW 1201 "Revision $::revision: $name barred but at [llength $windows] cuts of kept nets."
  }
}

proc lift_barriers {} {
  global barriers
  foreach barrier $barriers { odb::dbObstruction_destroy $barrier }
  set barriers {}
}

# Routing
# New nets and nets that lost a pin stay on the layers below the held ones.
# REVA1_HOLD = 0 leaves the other nets free and the cuts open, a route that
# the checks below must refuse.
proc route_changed { round } {
  global reports spares_used
  clear_wires $::lost
  if { [setting REVA1_HOLD] } { release_around $spares_used }
  eco_net_layers [lmap net [rerouted_nets] { $net getName }] [setting REVA1_ECO_LAYERS]
  if { [setting REVA1_HOLD] } {
    hold_others
    bar_held_cuts
  }
  # The incremental global route takes off whatever part of a touched net's
  # wire its new route does not follow, held metal included. The kept wires
  # are set aside while it runs, so that it routes their nets afresh, and the
  # detailed route then finds them whole and adds only the branches.
  set aside {}
  foreach net [kept_nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $wire detach
      lappend aside $net $wire
    }
  }
  global_route -end_incremental
  foreach { net wire } $aside { $wire attach $net }
  eco_detailed_route $reports/route_drc_$round.rpt
  lift_barriers
  release_others
}

route_changed 1

# Antennas
# No diode can be added, so a spare group's diode is taken from its tie net
# onto the net that breaks the rule, the nearest to the net's gate first,
# and the route is done again.
proc free_diodes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^spare_(\d{3})_diode$} [$inst getName] -> group] } { continue }
    set iterm [lindex [lmap iterm [$inst getITerms] { expr { [$iterm getSigType] == "SIGNAL" ? $iterm : [continue] } }] 0]
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getName] == "spare_${group}_low" } {
      lappend found $inst
    }
  }
  return $found
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Pins that break the rule on a net, from the check's own report
proc breaking_pins { net } {
  global reports instances
  set file $reports/antenna_net.txt
  check_antennas -verbose -net [$net getName] -report_file $file
  set stream [open $file]
  set pins {}
  set pin ""
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } { continue }
    if { [string match "*VIOLATED*" $line] && $pin != "" } { lappend pins [plain $pin] }
  }
  close $stream
  return [lsort -unique $pins]
}

set diodes_used {}
set reach [expr { round([setting REVA1_DIODE_REACH] * [$block getDbUnitsPerMicron]) }]
for { set round 2 } { $round <= [setting REVA1_ANTENNA_ROUNDS] + 1 } { incr round } {
  set breaking {}
  foreach net [lsort -unique [concat $gained $lost]] {
    set pins [breaking_pins $net]
    if { [llength $pins] } { lappend breaking $net $pins }
  }
  if { ![llength $breaking] } { break }
  utl::info FLW 1202 "Revision $::revision: antenna violations at [join [dict values $breaking]]."
  global_route -start_incremental
  foreach { net pins } $breaking {
    foreach pin $pins {
      set gate [dict get $instances [file dirname $pin]]
      lassign [inst_centre $gate] x y
      set best ""
      foreach diode [free_diodes] {
        lassign [inst_centre $diode] dx dy
        set distance [expr { abs($dx - $x) + abs($dy - $y) }]
        if { $distance <= $reach && ($best == "" || $distance < [lindex $best 0]) } { set best [list $distance $diode] }
      }
      if { $best == "" } {
        utl::error FLW 1203 "Revision $::revision: no free spare diode within [setting REVA1_DIODE_REACH] um of $pin."
      }
      set diode [lindex $best 1]
      put_pin [plain [$diode getName]] DIODE [plain [$net getName]]
      lappend diodes_used [$diode getName]
      lappend spares_used [plain [$diode getName]]
    }
  }
  route_changed $round
}
eco_net_layers_reset [lmap net [rerouted_nets] { $net getName }]
if { [check_antennas -report_file $reports/antennas.txt] } {
  utl::error FLW 1204 "Revision $::revision: antenna violations are left; see $reports/antennas.txt"
}

# Checks against the start
set moved [moved_pins]
if { [llength $moved] } {
  utl::error FLW 1218 "Revision $::revision: pins of cells outside the spares changed: [lrange $moved 0 9]"
}

# No cell may differ in master, place or orientation; no net that the edit
# left alone may have another wire; no net may have other shapes on the held
# layers.
set end_cells [cell_places]
set cells_changed {}
dict for { name place } $start_cells {
  if { ![dict exists $end_cells $name] || [dict get $end_cells $name] != $place } { lappend cells_changed $name }
}
dict for { name place } $end_cells {
  if { ![dict exists $start_cells $name] } { lappend cells_changed $name }
}

set touched [lmap net [lsort -unique [concat $lost $gained $released]] { $net getName }]
set end_wires [all_wires 0]
set rerouted {}
set strays {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
  set before [expr { [dict exists $start_wires $name] ? [dict get $start_wires $name] : {} }]
  set after [expr { [dict exists $end_wires $name] ? [dict get $end_wires $name] : {} }]
  if { $before == $after } { continue }
  lappend rerouted $name
  if { $name ni $touched } { lappend strays $name }
}

set end_held [all_wires 1]
set held_changed {}
foreach name [lsort -unique [concat [dict keys $start_held] [dict keys $end_held]]] {
  set before [expr { [dict exists $start_held $name] ? [dict get $start_held $name] : {} }]
  set after [expr { [dict exists $end_held $name] ? [dict get $end_held $name] : {} }]
  if { $before != $after } { lappend held_changed $name }
}

file delete $reports/drc.rpt
drt::check_drc -output_file $reports/drc.rpt
if { ![file exists $reports/drc.rpt] } {
  utl::error FLW 1211 "Revision $::revision: the router's check wrote no report."
}
set stream [open $reports/drc.rpt]
set text [read $stream]
close $stream
set markers [regexp -all -line {^\s*violation type} $text]
if { $markers == 0 && [string trim $text] != "" } {
  utl::error FLW 1213 "Revision $::revision: $reports/drc.rpt holds no marker that this script can read."
}

set end_faults [eco_wiring_faults]

# Timing after the edit
set end_timing [read_timing end]

# Slew and load limits on the touched nets at the slow corner, which
# sign-off judges; a miss is reported here and left to sign-off
proc limit_misses { names file } {
  file delete $file
  foreach name $names {
    if { [get_nets -quiet $name] == "" } { continue }
    report_check_types -max_slew -max_capacitance -violators -net $name -corner slow -digits 3 >> $file
  }
  set misses {}
  if { [file exists $file] } {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if { [string match "*VIOLATED*" $line] } { lappend misses [string trim $line] }
    }
    close $stream
  }
  return $misses
}
set limit_misses [limit_misses $touched $reports/limits.txt]
report_checks -path_delay max -corner slow -through [get_nets [lmap net $made { $net getName }]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/timing_paths.txt
report_checks -path_delay min -corner fast -through [get_nets [lmap net $made { $net getName }]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/timing_paths.txt

# Report
set stream [open $reports/eco.txt w]
puts $stream "Spare cells used: [llength $spares_used]"
foreach name $spares_used {
  set inst [dict get $instances $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts $stream [format "  %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
puts $stream "Nets made: [llength $made]"
foreach net $made { puts $stream "  [$net getName]" }
puts $stream "Nets rerouted: [llength $rerouted]"
foreach name $rerouted { puts $stream "  $name" }
puts $stream "Nets over the used spares' pins, free to give way: [llength $released]"
foreach net $released { puts $stream "  [$net getName]" }
puts $stream "Nets rerouted that the edit did not touch: [llength $strays]"
foreach name $strays { puts $stream "  $name" }
puts $stream "Nets with other shapes on $held_layers: [llength $held_changed]"
foreach name $held_changed {
  puts $stream "  $name"
  set before [expr { [dict exists $start_held $name] ? [dict get $start_held $name] : {} }]
  set after [expr { [dict exists $end_held $name] ? [dict get $end_held $name] : {} }]
  foreach shape $before { if { $shape ni $after } { puts $stream "    gone: $shape" } }
  foreach shape $after { if { $shape ni $before } { puts $stream "    new:  $shape" } }
}
puts $stream "Cells added, removed, moved or resized: [llength $cells_changed]"
foreach name $cells_changed { puts $stream "  $name" }
puts $stream "Slew and load misses at the slow corner on touched nets: [llength $limit_misses]"
foreach line $limit_misses { puts $stream "  $line" }
puts $stream "Router markers: $markers"
puts $stream "Wiring faults (opens, dead ends, rings): $start_faults before, $end_faults after"
puts $stream "Timing (func), setup at slow and hold at fast: worst and total slack in ns"
foreach { name figures } [list start $start_timing end $end_timing] {
  puts $stream [format "  %-5s setup %.3f (tns %.3f), hold %.3f (tns %.3f)" $name {*}$figures]
}
close $stream

utl::info FLW 1205 "Revision $::revision: [llength $spares_used] spares used, [llength $made] nets made,\
  [llength $rerouted] nets rerouted, [llength $held_changed] with other held shapes, [llength $cells_changed] cells changed,\
  $markers router markers."
if { [llength $limit_misses] } {
  utl::warn FLW 1214 "Revision $::revision: [llength $limit_misses] pins on touched nets miss their slew or load limit at\
    the slow corner; see $reports/eco.txt"
}
utl::info FLW 1206 [format "Revision $::revision: setup %.3f ns before, %.3f after; hold %.3f ns before, %.3f after." \
  [lindex $start_timing 0] [lindex $end_timing 0] [lindex $start_timing 2] [lindex $end_timing 2]]
if { [llength $cells_changed] } {
  utl::error FLW 1207 "Revision $::revision: cells changed: [lrange $cells_changed 0 9]"
}
if { [llength $strays] } {
  utl::error FLW 1208 "Revision $::revision: nets that the edit did not touch were rerouted: [lrange $strays 0 9]"
}
if { [llength $held_changed] } {
  utl::error FLW 1209 "Revision $::revision: shapes on $held_layers changed on [lrange $held_changed 0 9]"
}
if { $end_faults > $start_faults } {
  utl::error FLW 1212 "Revision $::revision: wiring faults rose from $start_faults to $end_faults."
}
if { $markers != 0 } {
  utl::error FLW 1210 "Revision $::revision: the router's check leaves $markers markers; see $reports/drc.rpt"
}

# Results
set results [setting REVA1_RESULTS]
file mkdir $results
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
