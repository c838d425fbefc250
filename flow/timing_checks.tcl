# Constraint checks used by several stages

# Stops the flow on an untimed endpoint, an unclocked register, a clock
# reaching a register twice, a combinational loop or an orphan generated clock.
proc constant_tied_pin { name } {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } { return 0 }
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc require_constrained { report } {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set warnings [regexp -all -line {^Warning} $text]

  # Spare flops have their clock tied low, so their clock pins are unclocked
  # by design; any other unclocked pin still fails
  if { [regexp {Warning: There are (\d+) unclocked register/latch pins.\n((?:  \S+\n)+)} $text -> count pins] } {
    set tied 0
    foreach pin [split [string trim $pins] \n] {
      if { [constant_tied_pin [string trim $pin]] } { incr tied }
    }
    if { $tied == $count } {
      incr warnings -1
      utl::info FLW 963 "$tied unclocked register pins are clock pins tied to a constant (spare flops)."
    }
  }
  if { $warnings } {
    puts $text
    utl::error FLW 960 "check_setup found $warnings kinds of gaps in the constraints; see $report"
  }
  utl::info FLW 961 "check_setup is clean."
}
