# Stream port slack of a routed layout in one mode, setup at the slow
# corner and hold at the fast one. A miss fails where TIMING_REQUIRED is 1.

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "revision B timing: $name is not set"
  }
  return $::env($name)
}

read_db [setting TIMING_DB]
define_corners slow fast
foreach lib [setting TIMING_SLOW_LIBS] { read_liberty -corner slow $lib }
foreach lib [setting TIMING_FAST_LIBS] { read_liberty -corner fast $lib }

# Parasitics before the SDC, whose port budgets follow the clock tree
set spef [file rootname [setting TIMING_REPORT]]
foreach { corner rules } [list slow [setting TIMING_RULES_SLOW] fast [setting TIMING_RULES_FAST]] {
  extract_parasitics -ext_model_file $rules
  write_spef $spef.$corner.spef
}
foreach corner { slow fast } {
  read_spef -corner $corner $spef.$corner.spef
}
set ::clock_tree_built 1
read_sdc [setting TIMING_SDC]

# Port groups
set groups {
  s_pix_in   input  {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}
  s_pix_out  output {s_pix_tready}
  m_row_out  output {m_row_tdata[*] m_row_tvalid m_row_tlast m_row_tuser}
  m_row_in   input  {m_row_tready}
  m_def_out  output {m_def_tdata[*] m_def_tvalid m_def_tlast}
  m_def_in   input  {m_def_tready}
}

set stream [open [setting TIMING_REPORT] w]
puts $stream "group, setup slack at slow (ns), hold slack at fast (ns), worst setup port"
set missed {}
foreach { group direction pattern } $groups {
  set ports [get_ports $pattern]
  set side [expr { $direction == "input" ? "-from" : "-to" }]
  set setup_path [find_timing_paths $side $ports -path_delay max -corner slow]
  set hold_path [find_timing_paths $side $ports -path_delay min -corner fast]
  if { $setup_path == "" || $hold_path == "" } {
    error "revision B timing: no timed path at the $group ports"
  }
  set setup [get_property $setup_path slack]
  set hold [get_property $hold_path slack]
  set point [get_property $setup_path [expr { $direction == "input" ? "startpoint" : "endpoint" }]]
  puts $stream [format "%s, %.3f, %.3f, %s" $group $setup $hold [get_full_name $point]]
  if { $setup < 0 || $hold < 0 } { lappend missed $group }
}
puts $stream [format "design, %.3f, %.3f" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $stream

report_checks -path_delay max -corner slow -to [get_ports {m_def_tdata[*] m_def_tvalid m_def_tlast}] \
  -fields {slew cap fanout} -digits 3 > [file rootname [setting TIMING_REPORT]]_paths.txt
report_checks -path_delay max -corner slow -from [get_ports m_def_tready] \
  -fields {slew cap fanout} -digits 3 >> [file rootname [setting TIMING_REPORT]]_paths.txt

file delete $spef.slow.spef $spef.fast.spef
if { [llength $missed] && [setting TIMING_REQUIRED] } {
  utl::error FLW 1110 "Stream ports miss their budgets: $missed; see [setting TIMING_REPORT]"
}
