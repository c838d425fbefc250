# Port budgets against the built tree, then setup and hold repair

source $::env(PROJECT_ROOT)/flow/timing_checks.tcl
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
if { [info exists ::env(CLOCK_TAP_BALANCE)] } {
  source $::env(PROJECT_ROOT)/flow/clock_taps.tcl
}
if { [info exists ::env(CLOCK_MACRO_BALANCE)] } {
  source $::env(PROJECT_ROOT)/flow/clock_macro_pins.tcl
}

# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only now, so it is read again before any repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The copies of the clock gates stand by their registers, which leaves their
# enable nets longer than placement saw them.
repair_design_helper
repair_timing_helper {*}$::env(SETUP_REPAIR_ARGS)
buffer_bare_inputs $::env(PORT_BUFFER)
if { [info exists ::env(BUFFER_BARE_OUTPUTS)] } {
  source $::env(PROJECT_ROOT)/flow/port_outputs.tcl
}
detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/cts_placement.rpt
estimate_parasitics -placement
require_constrained_after_tree $::env(FLOW_REPORTS)/check_setup_cts.txt

report_stage_timing cts $::env(FLOW_REPORTS)/cts_timing.txt
report_clock_latency -clock {pix_clk pclk} -digits 3 > $::env(FLOW_REPORTS)/cts_latency.txt

write_def $::env(RESULTS_DIR)/4_1_cts.def
