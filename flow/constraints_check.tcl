# The flow SDC against the synthesized netlist

source $::env(PROJECT_ROOT)/flow/timing_checks.tcl

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/constraints.txt w]
puts $report "sdc $::env(FLOW_SDC_FILE)"
puts $report "unmatched [llength $::unmatched]"
foreach query $::unmatched {
  puts $report "  $query"
}
close $report
if { [llength $::unmatched] } {
  foreach query $::unmatched {
    puts "Unmatched: $query"
  }
  utl::error FLW 962 "[llength $::unmatched] SDC queries match nothing; see $::env(FLOW_REPORTS)/constraints.txt"
}

require_constrained $::env(FLOW_REPORTS)/check_setup_synth.txt
