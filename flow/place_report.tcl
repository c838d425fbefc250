# Placed design: legality, supplies, constraints and slow-corner timing

source $::env(PROJECT_ROOT)/flow/timing_checks.tcl

check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/placement.rpt
foreach net {VPWR VGND} {
  check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/grid_$net.rpt
}
require_constrained $::env(FLOW_REPORTS)/check_setup_placed.txt

# Setup at the slow corner, with placement parasitics
# The flow's SDC leaves scan_en and test_mode free; the functional figures
# hold both at 0 as the func mode does.
set slow [sta::find_corner slow]
set report [open $::env(FLOW_REPORTS)/placed_timing.txt w]
puts $report "corner slow ss_100C_1v60"
foreach mode {flow func} {
  if { $mode == "func" } {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  set wns [expr { [sta::worst_slack_scene $slow max] * 1e9 }]
  set tns [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e9 }]
  puts $report [format "%s wns_ns %.3f tns_ns %.3f" $mode $wns $tns]
  utl::info FLW 980 [format "Slow corner after placement, %s: WNS %.3f ns, TNS %.3f ns." $mode $wns $tns]
}
close $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 \
  >> $::env(FLOW_REPORTS)/placed_timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(FLOW_REPORTS)/placed_paths_slow.txt
report_design_area > $::env(FLOW_REPORTS)/placed_area.txt

# Both read ports of each line buffer
set stream [open $::env(FLOW_REPORTS)/placed_line_buffers.txt w]
close $stream
foreach buffer {u_line_buf_0 u_line_buf_1} {
  foreach port {dout0 dout1} {
    set pins [get_pins -quiet "*$buffer*/$port*"]
    if { ![llength $pins] } {
      utl::error FLW 981 "No $port pins on $buffer."
    }
    report_checks -path_delay max -corner slow -through $pins -group_path_count 1 \
      -fields {cap fanout} >> $::env(FLOW_REPORTS)/placed_line_buffers.txt
  }
}

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
