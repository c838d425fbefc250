# Constraint checks used by several stages

# Stops the flow on an untimed endpoint, an unclocked register, a clock
# reaching a register twice, a combinational loop or an orphan generated clock.
proc require_constrained { report } {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set warnings [regexp -all -line {^Warning} $text]
  if { $warnings } {
    puts $text
    utl::error FLW 960 "check_setup found $warnings kinds of gaps in the constraints; see $report"
  }
  utl::info FLW 961 "check_setup is clean."
}
