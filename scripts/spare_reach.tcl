# Reach of a spare group, from drive, at the slow corner
#
# A late fix takes a register's next state from the small cell beside the
# register (its final gate) to a spare gate and back. The reach of a group
# is the distance over which the weak cells of a module still hold the slew
# limit with a spare input as their load. Two steps, each a session of its
# own (SPARE_REACH_STEP):
#
# census  On the routed layout with its slow-corner parasitics, for each
#         module of SPARE_REACH_MODULES: the masters of the cells that drive
#         a register's D pin, the slew at their inputs and the wire those
#         D nets already have; and over the whole layout, the capacitance
#         per um and the detour of the routed two-pin signal nets (the
#         logic cells carry no module in their names, so these can't be
#         taken module by module).
# sweep   On a netlist of one cell of each weak master, driving one spare
#         input over a wire of set capacitance: the wire capacitance at
#         which the cell's output slew reaches the limit with the margin in
#         hand, at the module's median input slew; the wire that a share
#         (SPARE_REACH_HELD) of the module's weak D drivers hold; then,
#         with the census' figures, the reach.
#
# reach = (wire at the limit / capacitance per um - wire back to D) / detour
#
# where the wire back to D is what the net keeps beside the register (the
# median of the D nets that logic drives) and the detour is routed length
# over straight distance (90th percentile).

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "spare reach: $name is not set"
  }
  return $::env($name)
}

proc percentile { values fraction } {
  set values [lsort -real $values]
  if { ![llength $values] } { error "spare reach: no values for a percentile" }
  set index [expr { min([llength $values] - 1, int(ceil($fraction * [llength $values])) - 1) }]
  lindex $values [expr { max(0, $index) }]
}

proc module_of { name modules } {
  foreach module $modules {
    if { [string match "${module}.*" $name] } { return $module }
  }
  return ""
}

set step [setting SPARE_REACH_STEP]
set census_file [setting SPARE_REACH_CENSUS]
set modules [setting SPARE_REACH_MODULES]
foreach lib [setting SPARE_REACH_LIBS] {
  read_liberty $lib
}

if { $step == "census" } {
  foreach lef [setting SPARE_REACH_LEFS] {
    read_lef $lef
  }
  read_def [setting SPARE_REACH_DEF]
  source [setting SPARE_REACH_SDC]
  read_spef [setting SPARE_REACH_SPEF]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc centre { iterm } {
    set box [[$iterm getInst] getBBox]
    list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  proc wire_cap { net_name } {
    with_output_to_variable text [list report_net -digits 6 $net_name]
    if { ![regexp {Wire capacitance: ([0-9.e-]+)} $text -> cap] } {
      error "spare reach: no wire capacitance read for $net_name"
    }
    return $cap
  }
  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { return $iterm }
    }
    return NULL
  }

  foreach module $modules {
    dict set masters $module {}
    dict set slews $module {}
    dict set back $module {}
    dict set registers $module 0
  }

  # D nets of the registers
  foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [[$inst getMaster] getType] != "CORE" } { continue }
    set module [module_of [$inst getName] $modules]
    if { $module == "" || [string match spare_* [$inst getName]] } { continue }
    set d [$inst findITerm D]
    if { $d == "NULL" || [$d getNet] == "NULL" } { continue }
    dict incr registers $module
    set net [$d getNet]
    set driver [driver_of $net]
    if { $driver == "NULL" } { continue }
    set master [[[$driver getInst] getMaster] getName]
    # Only logic drives a next state: flops (shift paths) and ties are left out
    if { [regexp {__(s?e?df|dl|conb)} $master] } { continue }
    dict set masters $module [concat [dict get $masters $module] [list $master]]
    if { ![regexp {_[01]$} $master] } { continue }
    set worst 0.0
    foreach iterm [[$driver getInst] getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } { continue }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    dict lappend slews $module $worst
    set wire [$net getWire]
    set length [expr { $wire == "NULL" ? 0.0 : [$wire getLength] / double($dbu) }]
    dict lappend back $module $length
  }

  # Routed two-pin signal nets, 20 um or more apart
  set per_um {}
  set detour {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } { continue }
    set driver [driver_of $net]
    if { $driver == "NULL" } { continue }
    set wire [$net getWire]
    if { $wire == "NULL" } { continue }
    set load [lindex [lsearch -all -inline -not [$net getITerms] $driver] 0]
    lassign [centre $driver] x0 y0
    lassign [centre $load] x1 y1
    set straight [expr { hypot($x1 - $x0, $y1 - $y0) / $dbu }]
    if { $straight < 20.0 } { continue }
    set length [expr { [$wire getLength] / double($dbu) }]
    lappend detour [expr { $length / $straight }]
    lappend per_um [expr { [wire_cap [$net getName]] * 1000.0 / $length }]
  }

  if { [llength $detour] < 100 } { error "spare reach: too few routed two-pin nets ([llength $detour])" }
  set stream [open $census_file w]
  puts $stream "# module registers logic_d_drivers weak_drivers input_slew_median_ns back_wire_median_um cap_ff_per_um_median detour_p90 two_pin_nets weak_masters"
  foreach module $modules {
    set all [dict get $masters $module]
    if { ![llength $all] } { error "spare reach: no D drivers found in $module" }
    # Weak: drive strength 0 or 1, by the master's name
    set weak {}
    foreach master $all {
      if { [regexp {_[01]$} $master] } { lappend weak $master }
    }
    set counts [dict create]
    foreach master $weak { dict incr counts $master }
    set listed [lmap {master number} [lsort -stride 2 -integer -decreasing -index 1 $counts] { format "%s=%d" $master $number }]
    puts $stream [format "%s %d %d %d %.4f %.2f %.4f %.3f %d %s" $module [dict get $registers $module] [llength $all] \
      [llength $weak] [percentile [dict get $slews $module] 0.5] [percentile [dict get $back $module] 0.5] \
      [percentile $per_um 0.5] [percentile $detour 0.9] [llength $detour] [join $listed ,]]
  }
  close $stream
  puts "spare reach: census of [llength $modules] modules in $census_file"
  exit 0
}

if { $step != "sweep" } { error "spare reach: no step named $step" }

# Sweep
set report_file [setting SPARE_REACH_REPORT]
set limit [setting SPARE_REACH_SLEW]
set margin [setting SPARE_REACH_MARGIN]
set spare_masters [setting SPARE_REACH_SPARE_MASTERS]
set held_share [setting SPARE_REACH_HELD]
set aim [expr { $limit * (1.0 - $margin / 100.0) }]

# The heaviest input among the spare masters is the load
set load_cap 0.0
set load_pin ""
foreach master $spare_masters {
  foreach pin [get_lib_pins */$master/*] {
    if { [get_property $pin direction] != "input" } { continue }
    set cap [get_property $pin capacitance]
    if { $cap > $load_cap } {
      set load_cap $cap
      set load_pin [list $master [get_property $pin name]]
    }
  }
}
if { $load_pin == "" } { error "spare reach: no input pin found on the spare masters" }

# Census lines
set census {}
set stream [open $census_file]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || $line == "" } { continue }
  if { [llength $line] != 10 } { error "spare reach: census line not read: $line" }
  lappend census $line
}
close $stream
if { ![llength $census] } { error "spare reach: the census is empty" }

# Every weak master of the census, in one netlist
set weak_masters {}
foreach line $census {
  foreach entry [split [lindex $line 9] ,] {
    set master [lindex [split $entry =] 0]
    if { $master != "" && [lsearch -exact $weak_masters $master] < 0 } { lappend weak_masters $master }
  }
}
set netlist [file rootname $report_file].v
set stream [open $netlist w]
puts $stream "// Written by scripts/spare_reach.tcl: one weak cell a net, each driving one spare input"
puts $stream "module spare_reach (input in_0, input in_1, input in_2, input in_3, input in_4);"
set index 0
foreach master $weak_masters {
  set pins {}
  foreach pin [get_lib_pins */$master/*] {
    set direction [get_property $pin direction]
    set name [get_property $pin name]
    if { $direction == "input" } {
      lappend pins ".$name\(in_[expr { [llength $pins] % 5 }]\)"
    } elseif { $direction == "output" } {
      lappend pins ".$name\(n_$index\)"
    }
  }
  puts $stream "  wire n_$index;"
  puts $stream "  $master d_$index ([join $pins ", "]);"
  set load_pins {}
  foreach pin [get_lib_pins */[lindex $load_pin 0]/*] {
    set direction [get_property $pin direction]
    set name [get_property $pin name]
    if { $name == [lindex $load_pin 1] } {
      lappend load_pins ".$name\(n_$index\)"
    } elseif { $direction == "input" } {
      lappend load_pins ".$name\(in_0\)"
    } elseif { $direction == "output" } {
      puts $stream "  wire o_$index;"
      lappend load_pins ".$name\(o_$index\)"
    }
  }
  puts $stream "  [lindex $load_pin 0] l_$index ([join $load_pins ", "]);"
  incr index
}
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design spare_reach

# Wire capacitance (pF) at which a net's driver reaches the aim
proc driver_slew { index input_slew wire } {
  set_input_transition $input_slew [all_inputs]
  set_load $wire [get_nets n_$index]
  get_property [get_pins d_$index/[get_property [lindex [get_pins d_$index/* -filter "direction == output"] 0] lib_pin_name]] slew_max
}
proc wire_at_aim { index input_slew aim } {
  if { [driver_slew $index $input_slew 0.0] >= $aim } { return 0.0 }
  set low 0.0
  set high 0.5
  if { [driver_slew $index $input_slew $high] < $aim } { error "spare reach: d_$index never reaches the aim" }
  for { set round 0 } { $round < 40 } { incr round } {
    set middle [expr { ($low + $high) / 2.0 }]
    if { [driver_slew $index $input_slew $middle] < $aim } { set low $middle } else { set high $middle }
  }
  return $low
}

set stream [open $report_file w]
puts $stream "Reach of a spare group at the slow corner: slew limit $limit ns, aim [format %.3f $aim] ns ($margin% in hand)"
puts $stream "Load: one spare input, [join $load_pin /], [format %.2f [expr { $load_cap * 1000 }]] fF"
puts $stream ""
puts $stream "Wire held: what $held_share% of the module's weak cells on a D net hold (by instance), at the median input slew"
puts $stream [format "%-12s %5s %6s %6s %8s %7s %7s %6s  %s" module regs weak% slew_in back_um fF/um detour reach "cell at the limit"]
set reaches {}
foreach line $census {
  lassign $line module registers drivers weak input_slew back per_um detour nets listed
  # The wire that SPARE_REACH_HELD percent of the weak drivers hold, counted
  # by instance
  set held {}
  foreach entry [split $listed ,] {
    lassign [split $entry =] master number
    set index [lsearch -exact $weak_masters $master]
    set wire [wire_at_aim $index $input_slew $aim]
    lappend held [list $wire $number $master]
  }
  set held [lsort -real -index 0 $held]
  set total [tcl::mathop::+ {*}[lmap entry $held { lindex $entry 1 }]]
  set counted 0
  foreach entry $held {
    lassign $entry worst_wire number worst_master
    incr counted $number
    if { $counted > (1.0 - $held_share / 100.0) * $total } { break }
  }
  set length [expr { $worst_wire * 1000.0 / $per_um }]
  set reach [expr { ($length - $back) / $detour }]
  lappend reaches $module $reach
  puts $stream [format "%-12s %5d %5.0f%% %6.3f %8.1f %7.3f %7.2f %6.1f  %s (%.1f fF, %.0f um of wire)" $module $registers \
    [expr { 100.0 * $weak / $drivers }] $input_slew $back $per_um $detour $reach $worst_master \
    [expr { $worst_wire * 1000 }] $length]
}
close $stream
puts "spare reach: [join $reaches { }]"
