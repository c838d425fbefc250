# Where pix_clk's insertion delay sits: the path of the latest sinks, stage
# by stage, at the slow corner
#
# Reads the design as the clock check does (CLOCK_CHECK_* settings). Every
# sink's latency is taken midway between its early and late arrival, as in
# the clock check. Each sink's path back to the port is cut into four parts:
# the trunk (the port to the trunk's last cell), the tree below the trunk
# (to the input of a clock gate, or to the sink), the gate itself, and the
# tree behind the gate. The report gives those parts for the latest sinks,
# their stages in full for the very latest, and the branches of the tree
# (the first cell below the trunk) that hold the latest sinks.

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock paths: $name is not set"
  }
  return $::env($name)
}

set clock_name [setting CLOCK_CHECK_CLOCK]
set report_file [setting CLOCK_PATHS_REPORT]
set shown [setting CLOCK_PATHS_COUNT]

foreach lef [setting CLOCK_CHECK_LEFS] {
  read_lef $lef
}
foreach lib [setting CLOCK_CHECK_LIBS] {
  read_liberty $lib
}
read_def [setting CLOCK_CHECK_DEF]
set ::clock_tree_built 1
source [setting CLOCK_CHECK_SDC]
read_spef [setting CLOCK_CHECK_SPEF]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late and early arrival of the rising edge at a pin
proc arrival { pin_name } {
  global clock_name
  with_output_to_variable text [list report_arrival -digits 5 [get_pins $pin_name]]
  # The line of the clock's rising edge gives the pin's rising and falling
  # arrivals; the one that the edge reaches (not ---) is taken.
  set line ""
  foreach candidate [split $text "\n"] {
    if { [string first "($clock_name ^)" $candidate] == 0 } { set line $candidate }
  }
  if { ![regexp {[rf] (-?[0-9][-0-9.e]*):(-?[0-9][-0-9.e]*)} $line -> early late] } {
    error "clock paths: no $clock_name arrival read at $pin_name"
  }
  expr { ($early + $late) / 2.0 }
}

# Sinks: register clock pins and macro clock pins
set sinks [dict create]
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } { continue }
    if { [regexp {^clk[01]$} [[$iterm getMTerm] getName]] } {
      dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
if { ![dict size $sinks] } { error "clock paths: no sinks of $clock_name" }

# The clock input of a tree cell: its one input that is on a clock net
proc clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match sky130_fd_sc_hd__sdlclkp_* $master] } { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { return $iterm }
  }
  return NULL
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc place_of { inst } {
  global dbu
  set box [$inst getBBox]
  format "(%.0f, %.0f)" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# Stages from the port to a sink: a list of {input_pin output_pin inst}
# for each cell on the way, first cell first
set chain_cache [dict create]
proc chain_to { sink_pin } {
  global block chain_cache
  lassign [split $sink_pin /] inst_name mterm_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } { error "clock paths: no instance $inst_name" }
  set net [[$inst findITerm $mterm_name] getNet]
  set stages {}
  while { 1 } {
    if { [dict exists $chain_cache [$net getName]] } {
      set stages [concat [dict get $chain_cache [$net getName]] $stages]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver == "NULL" } { break }
    set cell [$driver getInst]
    set input [clock_input $cell]
    if { $input == "NULL" } { error "clock paths: no clock input on [$cell getName]" }
    set stages [linsert $stages 0 [list [iterm_name $input] [iterm_name $driver] [$cell getName]]]
    set net [$input getNet]
  }
  return $stages
}

# Latency of every sink, and the four parts of its path
set arrivals [dict create]
proc pin_arrival { pin } {
  global arrivals
  if { ![dict exists $arrivals $pin] } { dict set arrivals $pin [arrival $pin] }
  dict get $arrivals $pin
}

set rows {}
foreach sink [dict keys $sinks] {
  set latency [pin_arrival $sink]
  set stages [chain_to $sink]
  set trunk_end 0.0
  set gate_in ""
  set gate_out ""
  set branch "-"
  set gate_name "-"
  set depth 0
  foreach stage $stages {
    lassign $stage input output name
    set master [[[$block findInst $name] getMaster] getName]
    if { [string match clock_trunk_* $name] } {
      set trunk_end [pin_arrival $output]
      continue
    }
    incr depth
    if { $branch == "-" } { set branch $name }
    if { [string match sky130_fd_sc_hd__sdlclkp_* $master] } {
      set gate_name $name
      set gate_in [pin_arrival $input]
      set gate_out [pin_arrival $output]
    }
  }
  if { $gate_in == "" } {
    set parts [list $trunk_end [expr { $latency - $trunk_end }] 0.0 0.0]
  } else {
    set parts [list $trunk_end [expr { $gate_in - $trunk_end }] [expr { $gate_out - $gate_in }] \
      [expr { $latency - $gate_out }]]
  }
  lappend rows [list $sink $latency $depth $branch {*}$parts $gate_name]
}
set rows [lsort -real -decreasing -index 1 $rows]

set stream [open $report_file w]
set insertion [lindex $rows 0 1]
set earliest [lindex $rows end 1]
puts $stream "clock $clock_name, [llength $rows] sinks, design [file tail [setting CLOCK_CHECK_DEF]]"
puts $stream [format "insertion %.3f ns, earliest %.3f ns, skew %.3f ns" $insertion $earliest [expr { $insertion - $earliest }]]
puts $stream ""

# Means of the four parts over bands of sinks by latency
proc band_line { label rows } {
  set n [llength $rows]
  if { !$n } { return [format "%-22s %5d" $label 0] }
  set sums {0 0 0 0 0 0}
  set gated 0
  foreach row $rows {
    lassign $row sink latency depth branch trunk tree gate gated_tree gate_name
    if { $gate > 0 } { incr gated }
    set i 0
    foreach value [list $latency $depth $trunk $tree $gate $gated_tree] {
      lset sums $i [expr { [lindex $sums $i] + $value }]
      incr i
    }
  }
  set means [lmap value $sums { expr { $value / double($n) } }]
  format "%-22s %5d %5d %7.3f %5.1f %7.3f %7.3f %7.3f %7.3f" $label $n $gated {*}$means
}
puts $stream "means by band            sinks gated latency depth   trunk    tree    gate  gated tree (ns)"
set count [llength $rows]
foreach {label first last} [list "latest 20" 0 19 "latest 100" 0 99 "latest 500" 0 499 \
                             "all" 0 [expr { $count - 1 }] "earliest 100" [expr { $count - 100 }] [expr { $count - 1 }]] {
  puts $stream [band_line $label [lrange $rows $first $last]]
}
puts $stream ""

# Branches below the trunk that hold the latest 100 sinks
set branches [dict create]
foreach row [lrange $rows 0 99] {
  dict incr branches [lindex $row 3]
}
puts $stream "branches below the trunk holding the latest 100 sinks: cell, place, sinks among them"
foreach {name number} [lsort -stride 2 -integer -decreasing -index 1 $branches] {
  puts $stream [format "  %-40s %-16s %4d" $name [place_of [$block findInst $name]] $number]
}
puts $stream ""

# The latest sinks in full
puts $stream "latest $shown sinks, stage by stage: cell, master, place, arrival at its output, fanout of the net it drives"
foreach row [lrange $rows 0 [expr { $shown - 1 }]] {
  lassign $row sink latency depth branch trunk tree gate gated_tree
  puts $stream [format "%s  %.3f ns  (trunk %.3f, tree %.3f, gate %.3f, gated tree %.3f)" \
    $sink $latency $trunk $tree $gate $gated_tree]
  foreach stage [chain_to $sink] {
    lassign $stage input output name
    set inst [$block findInst $name]
    set driven [[$inst findITerm [lindex [split $output /] 1]] getNet]
    set fanout [expr { [llength [$driven getITerms]] - 1 }]
    puts $stream [format "    %-44s %-28s %-16s %7.3f %4d" $name [[$inst getMaster] getName] \
      [place_of $inst] [pin_arrival $output] $fanout]
  }
}
close $stream

# Every sink, for comparing layouts
set stream [open $report_file.sinks w]
puts $stream "sink latency depth trunk tree gate gated_tree branch gate_cell"
foreach row $rows {
  lassign $row sink latency depth branch trunk tree gate gated_tree gate_name
  puts $stream [format "%s %.3f %d %.3f %.3f %.3f %.3f %s %s" $sink $latency $depth $trunk $tree $gate $gated_tree $branch $gate_name]
}
close $stream
puts [format "clock paths: insertion %.3f ns, %d sinks, report %s" $insertion $count $report_file]
