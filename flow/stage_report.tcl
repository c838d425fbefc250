source $::env(PROJECT_ROOT)/flow/timing_checks.tcl

# Slack of a stage at both corners, with the test pins free and held at 0
# The worst functional paths go beside the summary.

proc report_stage_timing { stage file } {
  set stream [open $file w]
  puts $stream "stage $stage"
  foreach mode {flow func} {
    if { $mode == "func" } {
      set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    foreach corner {slow fast} {
      set line [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
        $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
      puts $stream $line
      utl::info FLW 990 "$stage: $line"
    }
    if { $mode == "func" } {
      report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [file rootname $file]_setup.txt
      report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [file rootname $file]_hold.txt
      unset_case_analysis [get_ports {scan_en test_mode}]
    }
  }
  close $stream
}

# Constraint gaps after the tree
# Once the port delays refer to a register's clock pin, the timer lists
# inputs that drive nothing (the unread APB address bits and PENABLE) as
# unconstrained endpoints. Those are dropped, as are the clock pins of spare
# flops, which are tied low. Every other gap stops the flow.
proc require_constrained_after_tree { report } {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set block [ord::get_db_block]
  set gaps {}
  set section ""
  foreach line $lines {
    if { [regexp {^Warning: (.*)$} $line -> section] } {
      continue
    }
    if { ![regexp {^\s+(\S+)} $line -> name] } { continue }
    if { [string match "*unclocked register*" $section] && [constant_tied_pin $name] } { continue }
    if { [string match "*unconstrained endpoints*" $section] } {
      set bterm [$block findBTerm $name]
      if { $bterm != "NULL" && [$bterm getIoType] == "INPUT" } {
        set net [$bterm getNet]
        if { $net == "NULL" || [llength [$net getITerms]] == 0 } { continue }
      }
    }
    lappend gaps "$section $name"
  }
  if { [llength $gaps] } {
    foreach gap $gaps { puts $gap }
    utl::error FLW 991 "check_setup found [llength $gaps] gaps in the constraints; see $report"
  }
  utl::info FLW 992 "check_setup is clean but for inputs that drive nothing."
}

# A buffer at every input port that drives logic
# Repair can take out the buffer that placement put behind a port, and
# sign-off wants one at each port that switches. Clock ports are left to
# the trunk and the trees.
proc buffer_bare_inputs { buffer_cell } {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [$bterm getName] in {pix_clk pclk} } { continue }
    set net [$bterm getNet]
    if { $net == "NULL" } { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      if { ![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[[$iterm getInst] getMaster] getName]] } { set bare 1 }
    }
    if { !$bare } { continue }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name port_[$bterm getId] -net_name port_[$bterm getId]_net]
    lappend added [$bterm getName]
  }
  utl::info FLW 993 "Buffers added behind [llength $added] input ports: $added"
  return [llength $added]
}
