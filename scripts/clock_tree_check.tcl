# pix_clk insertion delay and skew at the slow corner

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock check: $name is not set"
  }
  return $::env($name)
}

set clock_name [setting CLOCK_CHECK_CLOCK]
set max_insertion [setting CLOCK_MAX_INSERTION]
set max_skew [setting CLOCK_MAX_SKEW]
set report_file [setting CLOCK_CHECK_REPORT]

foreach lef [setting CLOCK_CHECK_LEFS] {
  read_lef $lef
}
foreach lib [setting CLOCK_CHECK_LIBS] {
  read_liberty $lib
}
read_def [setting CLOCK_CHECK_DEF]

# Parasitics
# Extracted ones for a routed design, else placement estimates
set ::clock_tree_built 1
source [setting CLOCK_CHECK_SDC]
if { [info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) != "" } {
  read_spef $::env(CLOCK_CHECK_SPEF)
  set parasitics "extracted from [file tail $::env(CLOCK_CHECK_SPEF)]"
} else {
  source [setting CLOCK_CHECK_RC]
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Sinks
# Every register clock pin of the clock, and every clock pin of a macro
# that the clock reaches. Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] register
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } { continue }
    set library_pin [get_lib_pins -quiet "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $library_pin] && [get_property [lindex $library_pin 0] is_clock] } {
      dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" macro
    }
  }
}

# Arrival of the rising edge at each sink, late and early
proc arrival { pin_name clock_name } {
  with_output_to_variable text [list report_arrival -digits 5 [get_pins $pin_name]]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if { $at < 0 } { return {} }
  if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  list $early $late
}

set faults {}
set times {}
dict for {pin kind} $sinks {
  set pair [arrival $pin $clock_name]
  if { ![llength $pair] } {
    lappend faults "no $clock_name arrival at $pin"
    continue
  }
  dict set times $pin $pair
}
set registers [llength [lsearch -all [dict values $sinks] register]]
set macros [llength [lsearch -all [dict values $sinks] macro]]
if { $registers == 0 } { lappend faults "no register clock pins on $clock_name" }
if { $macros == 0 } { lappend faults "no macro clock pins on $clock_name" }
if { ![dict size $times] } {
  error "clock check: no arrivals were read"
}

# Insertion delay and skew
# Each sink's latency is taken midway between its early and late arrival,
# as the port budgets count it, so the 5% derates cancel.
set latest ""
set earliest ""
dict for {pin pair} $times {
  lassign $pair early late
  set middle [expr { ($early + $late) / 2.0 }]
  dict set times $pin $middle
  if { $latest == "" || $middle > [lindex $latest 1] } { set latest [list $pin $middle] }
  if { $earliest == "" || $middle < [lindex $earliest 1] } { set earliest [list $pin $middle] }
}
set insertion [lindex $latest 1]
set skew [expr { [lindex $latest 1] - [lindex $earliest 1] }]

# Each macro clock pin against its capture flops
# Port 0 data is captured by the wrapper's p0_rdata flops, port 1 data by
# its p1_rdata flops.
set balance {}
dict for {pin kind} $sinks {
  if { $kind != "macro" || ![dict exists $times $pin] } { continue }
  if { ![regexp {^(.*)[./]u_macro/clk([01])$} $pin -> wrapper port] } { continue }
  set capture {}
  dict for {other pair} $times {
    if { [string first "$wrapper.p${port}_rdata" $other] == 0 } {
      lappend capture $pair
    }
  }
  if { ![llength $capture] } {
    lappend balance [format "%-32s %7.3f    none" $pin [dict get $times $pin]]
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$capture] / [llength $capture] }]
  lappend balance [format "%-32s %7.3f %7.3f %7.3f %4d" $pin [dict get $times $pin] $mean \
    [expr { [dict get $times $pin] - $mean }] [llength $capture]]
}

if { $insertion > $max_insertion } {
  lappend faults [format "insertion delay %.3f ns is over %.3f ns (%s)" $insertion $max_insertion [lindex $latest 0]]
}
if { $skew > $max_skew } {
  lappend faults [format "skew %.3f ns is over %.3f ns (%s to %s)" $skew $max_skew \
    [lindex $earliest 0] [lindex $latest 0]]
}

set stream [open $report_file w]
puts $stream "clock $clock_name"
puts $stream "design [file tail [setting CLOCK_CHECK_DEF]]"
puts $stream "parasitics $parasitics"
puts $stream "register_pins $registers"
puts $stream "macro_pins $macros"
puts $stream [format "insertion_delay_ns %.3f" $insertion]
puts $stream [format "earliest_ns %.3f" [lindex $earliest 1]]
puts $stream [format "skew_ns %.3f" $skew]
puts $stream [format "limits %.3f %.3f" $max_insertion $max_skew]
puts $stream "latest [lindex $latest 0]"
puts $stream "earliest [lindex $earliest 0]"
puts $stream ""
puts $stream "macro pin, its latency, mean of its capture flops, difference (ns), capture flops"
foreach line $balance {
  puts $stream $line
}
foreach fault $faults {
  puts $stream "FAIL $fault"
}
close $stream

puts [format "%s: insertion delay %.3f ns, skew %.3f ns over %d register and %d macro clock pins (%s)" \
  $clock_name $insertion $skew $registers $macros $parasitics]
if { [llength $faults] } {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}
puts "PASS clock tree of $clock_name"
