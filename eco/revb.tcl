# Revision B: the m_def group moved to the south end of the east edge, on a
# copy of revision A's routed database

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "revision B: $name is not set"
  }
  return $::env($name)
}

read_db [setting REVB_START]
define_corners slow fast
foreach lib [setting REVB_SLOW_LIBS] { read_liberty -corner slow $lib }
foreach lib [setting REVB_FAST_LIBS] { read_liberty -corner fast $lib }
source [setting REVB_RC]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set reports [setting REVB_REPORTS]
file mkdir $reports

# The m_def ports in the new order, north to south
proc pin_rank { name } {
  if { [regexp {^m_def_tdata\[(\d+)\]$} $name -> bit] } { return $bit }
  return [expr { 32 + [lsearch -exact {m_def_tlast m_def_tready m_def_tvalid} $name] }]
}

set ports {}
foreach bterm [$block getBTerms] {
  if { [string match m_def_* [$bterm getName]] } {
    lappend ports [list [pin_rank [$bterm getName]] $bterm]
  }
}
set ports [lmap pair [lsort -integer -index 0 $ports] { lindex $pair 1 }]
if { [llength $ports] != 35 } {
  error "revision B: expected 35 m_def ports, found [llength $ports]"
}

# Fill comes out so that new cells find free sites, and is put back at the
# end. What stands now is the start that the cell counts compare with.
remove_fillers

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set start_cells [cell_places]

# The global router follows every edit from here on
set_routing_layers -signal [setting REVB_SIGNAL_LAYERS] -clock [setting REVB_CLOCK_LAYERS]
global_route -start_incremental

# Pins
# The last pin stands REVB_PIN_SOUTH um above the south-east corner and the
# others follow it north at the pin pitch, with revision A's pin shape.
set pin_layer [setting REVB_PIN_LAYER]
set pin_size {0.8 0.3}
set pin_x [expr { [$die xMax] / double($dbu) - [lindex $pin_size 0] / 2.0 }]
set pitch [setting REVB_PIN_PITCH]
set south [setting REVB_PIN_SOUTH]
set pin_y {}
set index 0
foreach bterm $ports {
  set y [expr { $south + ([llength $ports] - 1 - $index) * $pitch }]
  dict set pin_y [$bterm getName] $y
  place_pin -pin_name [$bterm getName] -layer $pin_layer -pin_size $pin_size -location [list $pin_x $y]
  incr index
}

# Old port buffers
# Each port keeps a chain of buffers and inverters that serves it alone (a
# port buffer, and the repair's buffers in front of it). The chain is taken
# out down to the net that also feeds other logic, the tap, where the new
# route starts. An odd count of inverters would flip the data, so the chain
# then keeps its last inverter.
proc is_buffer { inst } {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc is_inverter { inst } {
  regexp {^sky130_fd_sc_hd__(clk)?inv_\d+$} [[$inst getMaster] getName]
}

proc signal_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } { continue }
    if { [$iterm getIoType] == $direction } { lappend found $iterm }
  }
  return $found
}

proc is_diode { inst } {
  string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]
}

# A net's pins other than antenna diodes
proc logic_iterms { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![is_diode [$iterm getInst]] } { lappend found $iterm }
  }
  return $found
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } { return [$iterm getInst] }
  }
  return ""
}

# Returns the tap net and the chain's cells, port first
proc port_chain { bterm } {
  set output [expr { [$bterm getIoType] == "OUTPUT" }]
  set net [$bterm getNet]
  set cells {}
  while { 1 } {
    set iterms [logic_iterms $net]
    if { $output } {
      set inst [net_driver $net]
      if { $inst == "" || ![is_buffer $inst] } { break }
      if { $net != [$bterm getNet] && [llength $iterms] != 2 } { break }
      lappend cells $inst
      set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    } else {
      if { [llength $iterms] != 1 } { break }
      set inst [[lindex $iterms 0] getInst]
      if { ![is_buffer $inst] } { break }
      lappend cells $inst
      set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    }
  }
  set inverters 0
  foreach inst $cells { incr inverters [is_inverter $inst] }
  if { $inverters % 2 } {
    set last [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    set net [[lindex [signal_iterms $last [expr { $output ? "OUTPUT" : "INPUT" }]] 0] getNet]
  }
  return [list $net $cells]
}

# Centre of a cell in um
proc cell_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# Where the route starts: the tap's driver for an output, its first other
# load for an input
proc tap_place { tap direction } {
  if { $direction == "OUTPUT" } {
    set inst [net_driver $tap]
    if { $inst != "" } { return [cell_centre $inst] }
  }
  foreach iterm [$tap getITerms] {
    if { [$iterm getIoType] == "INPUT" } { return [cell_centre [$iterm getInst]] }
  }
  error "revision B: tap net [$tap getName] has no cell to start from"
}

set plan {}
set taken_diodes {}
foreach bterm $ports {
  lassign [port_chain $bterm] tap cells
  if { $tap == [$bterm getNet] } {
    error "revision B: [$bterm getName] has no port buffer to take out"
  }
  dict set plan [$bterm getName] [list $tap [tap_place $tap [$bterm getIoType]]]
  # Diodes on the port's net and inside the chain go with it; the new route
  # gets its own where it needs them.
  set chain_nets [list [$bterm getNet]]
  foreach inst $cells {
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      if { [$iterm getNet] != $tap } { lappend chain_nets [$iterm getNet] }
    }
  }
  foreach net [lsort -unique $chain_nets] {
    foreach iterm [$net getITerms] {
      if { [is_diode [$iterm getInst]] } {
        lappend taken_diodes [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  foreach inst $cells {
    set inner {}
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      lappend inner [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    foreach net $inner {
      if { $net != $tap && $net != [$bterm getNet] && [llength [$net getITerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
}

# New buffers
# Each net runs from its tap to a column of the strip, south in that column
# and east to its pin. A buffer stands beside the tap, one every
# REVB_SPACING um or less along the column, and one beside the pin. The
# columns step west from the core's east edge, the northmost pin's net
# outermost, so that no net has to cross another on its way east.
set buffer_master [[ord::get_db] findMaster [setting REVB_BUFFER]]
set spacing [setting REVB_SPACING]
set core_east [expr { [$core xMax] / double($dbu) }]
set column_pitch [setting REVB_COLUMN_PITCH]
if { 10.0 + ([llength $ports] - 1) * $column_pitch > [setting REVB_STRIP] - 10.0 } {
  error "revision B: [llength $ports] columns at $column_pitch um do not fit in the strip"
}

proc add_buffer { name master input output x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set new_buffers {}
set port_buffers {}
set changed_nets {}
set index 0
foreach bterm $ports {
  set name [$bterm getName]
  set base "revb_[string map {[ _ ] {}} $name]"
  lassign [dict get $plan $name] tap start
  lassign $start tap_x tap_y
  set y_pin [dict get $pin_y $name]
  set column [expr { $core_east - 10.0 - $index * $column_pitch }]
  set length [expr { abs($tap_x - $column) + ($tap_y - $y_pin) + ($core_east - $column) }]
  set segments [expr { max(1, int(ceil($length / $spacing))) }]

  # Places from the tap to the pin
  set places [list [list $tap_x $tap_y]]
  for { set step 1 } { $step < $segments } { incr step } {
    lappend places [list $column [expr { $tap_y - $step * ($tap_y - $y_pin) / double($segments) }]]
  }
  lappend places [list [expr { $core_east - 3.0 }] $y_pin]
  if { [$bterm getIoType] == "INPUT" } { set places [lreverse $places] }

  # Nets in signal order, from the driving end
  set count [llength $places]
  set nets {}
  for { set step 1 } { $step < $count } { incr step } { lappend nets [new_net "${base}_net_$step"] }
  if { [$bterm getIoType] == "OUTPUT" } {
    set nets [concat [list $tap] $nets [list [$bterm getNet]]]
  } else {
    set nets [concat [list [$bterm getNet]] $nets [list $tap]]
  }
  set chain {}
  for { set step 0 } { $step < $count } { incr step } {
    lassign [lindex $places $step] x y
    lappend chain [add_buffer "${base}_buf_[expr { $step + 1 }]" $buffer_master \
      [lindex $nets $step] [lindex $nets [expr { $step + 1 }]] $x $y]
  }
  dict set port_buffers $name $chain
  lappend new_buffers {*}$chain
  lappend changed_nets {*}$nets
  incr index
}

# Legalizing
# Every cell that was there before stays LOCKED while the new ones find
# sites, and goes back to PLACED after, so only the new cells move.
proc legalize { cells } {
  set block [ord::get_db_block]
  set unlocked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $cells $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked { $inst setPlacementStatus PLACED }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize $new_buffers

# Routing
# The changed nets lose their old wires and are routed again; all others
# keep theirs. The router cures antennas on the new wires as it goes.
proc route_again { nets } {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc [setting REVB_REPORTS]/route_drc.rpt -verbose 1
}

route_again $changed_nets

# Antennas
# What the router left is mended by diodes, which are legalized like the
# buffers, and their nets are routed again, a few rounds at most.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

set diode [setting REVB_DIODE]
for { set round 1 } { $round <= [setting REVB_ANTENNA_ROUNDS] } { incr round } {
  set violations [check_antennas -report_file $reports/antennas_$round.txt]
  if { $violations == 0 } { break }
  set before [instance_names]
  global_route -start_incremental
  repair_antennas $diode -ratio_margin [setting REVB_ANTENNA_MARGIN]
  set diodes {}
  set diode_nets {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } { continue }
    lappend diodes $inst
    foreach iterm [signal_iterms $inst INPUT] { lappend diode_nets [$iterm getNet] }
  }
  utl::info FLW 1101 "Revision B: antenna round $round, $violations violations, [llength $diodes] diodes."
  legalize $diodes
  route_again $diode_nets
}
if { [check_antennas -report_file $reports/antennas.txt] } {
  utl::error FLW 1102 "Revision B: antenna violations are left; see $reports/antennas.txt"
}

# Timing, functional mode
# Each corner's parasitics come from its extraction rules. The SDC is read
# after them, because its port budgets follow the clock tree.
proc read_parasitics {} {
  foreach { corner rules } [list slow [setting REVB_RULES_SLOW] fast [setting REVB_RULES_FAST]] {
    extract_parasitics -ext_model_file $rules
    write_spef [setting REVB_REPORTS]/$corner.spef
  }
  foreach corner { slow fast } {
    read_spef -corner $corner [setting REVB_REPORTS]/$corner.spef
  }
}

# Setup slack at the slow corner and hold slack at the fast one of each port
proc port_slacks { ports } {
  set slacks {}
  foreach bterm $ports {
    set port [get_ports [$bterm getName]]
    set side [expr { [$bterm getIoType] == "OUTPUT" ? "-to" : "-from" }]
    set setup [get_property [find_timing_paths $side $port -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths $side $port -path_delay min -corner fast] slack]
    dict set slacks [$bterm getName] [list $setup $hold]
  }
  return $slacks
}

read_parasitics
set ::clock_tree_built 1
read_sdc [setting REVB_SDC]

# Repair on the changed nets
# A port that misses gets the stronger buffer all along its route; nothing
# else is touched. Hold can only gain from the longer route.
set strong_master [[ord::get_db] findMaster [setting REVB_STRONG_BUFFER]]
for { set round 1 } { 1 } { incr round } {
  set slacks [port_slacks $ports]
  set missed [dict keys [dict filter $slacks script { name pair } {
    expr { [lindex $pair 0] < 0 || [lindex $pair 1] < 0 }
  }]]
  if { ![llength $missed] } { break }
  if { $round > [setting REVB_REPAIR_ROUNDS] } {
    utl::error FLW 1103 "Revision B: ports still miss after repair: $missed"
  }
  utl::info FLW 1104 "Revision B: repair round $round on\
    [lmap name $missed { format "%s (setup %.3f ns, hold %.3f ns)" $name {*}[dict get $slacks $name] }]"
  global_route -start_incremental
  set resized {}
  set resized_nets {}
  foreach name $missed {
    foreach inst [dict get $port_buffers $name] {
      if { [$inst getMaster] == $strong_master } { continue }
      $inst swapMaster $strong_master
      lappend resized $inst
      foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
        lappend resized_nets [$iterm getNet]
      }
    }
  }
  if { ![llength $resized] } {
    utl::error FLW 1105 "Revision B: nothing left to resize on $missed"
  }
  legalize $resized
  route_again $resized_nets
  read_parasitics
}

set stream [open $reports/timing_func.txt w]
puts $stream "port, setup slack at slow (ns), hold slack at fast (ns)"
dict for { name pair } $slacks {
  puts $stream [format "%s, %.3f, %.3f" $name {*}$pair]
}
puts $stream [format "design: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
close $stream
report_checks -path_delay max -corner slow -through [get_nets [lmap net [lsort -unique $changed_nets] { $net getName }]] \
  -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_func_paths.txt

# Fill and supplies
filler_placement [setting REVB_FILL_CELLS]
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# Cells against the start
# Fill is left out, as in the count of instances. Each cell that was there
# before must still stand where it stood.
set added {}
set removed {}
set resized {}
set moved {}
# The router names its diodes as the flow did, and may give a new one the
# name of a diode that went with an old port chain; such a diode takes a
# name of the ECO's own.
foreach name $taken_diodes {
  set inst [$block findInst $name]
  if { $inst != "NULL" } { $inst rename "revb_diode_[$inst getId]" }
}
set end_cells [cell_places]
dict for { name place } $end_cells {
  if { [string match sky130_fd_sc_hd__fill_* [lindex $place 0]] } { continue }
  if { ![dict exists $start_cells $name] } {
    lappend added "$name [lindex $place 0]"
  } elseif { [lindex [dict get $start_cells $name] 0] != [lindex $place 0] } {
    lappend resized $name
  } elseif { [dict get $start_cells $name] != $place } {
    lappend moved $name
  }
}
dict for { name place } $start_cells {
  if { ![dict exists $end_cells $name] } { lappend removed "$name [lindex $place 0]" }
}
set stream [open $reports/cells.txt w]
foreach kind { added removed resized moved } {
  puts $stream "$kind [llength [set $kind]]"
  foreach line [set $kind] { puts $stream "  $line" }
}
close $stream
utl::info FLW 1106 "Revision B: [llength $added] cells added, [llength $removed] removed,\
  [llength $resized] resized, [llength $moved] moved."
if { [llength $moved] } {
  utl::error FLW 1107 "Revision B: cells of revision A moved: [lrange $moved 0 9]"
}

# Results
set results [setting REVB_RESULTS]
file mkdir $results
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
