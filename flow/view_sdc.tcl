# Stand-alone SDC of one mode at one corner of the routed block

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Committed constraints
# The session's corner role (SIGNOFF_ROLE) picks the SRAM derates, and the
# built tree makes the port budgets count from the mean clock arrival at the
# registers, through a reference pin.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC_SOURCES) {
  source $sdc
}
read_spef $::env(VIEW_SPEF)
set effective $::env(VIEW_OUTPUT).effective
write_sdc -no_timestamp -digits 6 $effective

# Clock arrival at a reference pin
# The timer counts a -max delay from the pin's late arrival and a -min delay
# from its early one.
proc pin_arrival {clock pin side} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin in: $text"
  }
  return [expr {$side eq "-max" ? $late : $early}]
}

# Port delays as plain numbers, and commands on single ports grouped
set groups [dict create]
set lines {}
set resolved 0
set continued 0
set stream [open $effective]
while {[gets $stream line] >= 0} {
  set continuation $continued
  set continued [string match {*\\} $line]
  if {[string match {#*} $line]} {
    continue
  }
  if {$continuation || $continued || ![regexp {^(.*) \[get_ports \{([^ ]+)\}\]$} $line -> head port]} {
    if {[string match {*reference_pin*} $line]} {
      error "unresolved reference pin in: $line"
    }
    lappend lines [list line $line]
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $head \
         -> command direction value options pin rest]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [string match {*-clock_fall*} $options]} {
      error "a reference pin needs a rising -clock in: $line"
    }
    set sides [regexp -all -inline -- {-max|-min} $options]
    if {[llength $sides] != 1} {
      error "expected exactly one of -max and -min in: $line"
    }
    set arrival [pin_arrival $clock $pin [lindex $sides 0]]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set head [format {%s %.6f %s%s} $command $value $options $rest]
    incr resolved
  }
  if {![dict exists $groups $head]} {
    lappend lines [list group $head]
  }
  dict lappend groups $head $port
}
close $stream

set output [open $::env(VIEW_OUTPUT) w]
puts $output "# Biarritz-SWI, $::env(VIEW_MODE) mode at $::env(VIEW_CORNER) (SRAM derates of the $::env(SIGNOFF_ROLE) corner)"
puts $output "# Written from [join $::env(VIEW_SDC_SOURCES) {, }] on [file tail $::env(VIEW_DEF)] of $::env(VIEW_REVISION)."
puts $output "# Port delays count from the clock's edge at its port. Each is the budget"
puts $output "# plus, for an input, or minus, for an output, the arrival of the clock at"
puts $output "# the register nearest the mean arrival, late for -max and early for -min."
puts $output ""
puts $output "set_operating_conditions -analysis_type on_chip_variation"
set explained 0
foreach entry $lines {
  lassign $entry kind text
  if {!$explained && [regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups|case_analysis|disable_timing)} $text]} {
    puts $output "# Exceptions and case analysis as in [join $::env(VIEW_SDC_SOURCES) {, }], whose comments"
    puts $output "# give the reason for each; the integration notes list them too."
    set explained 1
  }
  if {$kind eq "line"} {
    puts $output $text
    continue
  }
  set ports [dict get $groups $text]
  set chunks {}
  for {set first 0} {$first < [llength $ports]} {incr first 8} {
    lappend chunks [join [lrange $ports $first [expr {$first + 7}]]]
  }
  puts $output "$text \[get_ports \{[join $chunks " \\\n    "]\}\]"
}
close $output
puts "resolved port delays: $resolved"
if {!$resolved} {
  error "no port delay had a reference pin; the clock tree was not seen"
}
