# Port buffers and antennas, then the globally routed design's timing

source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# Slew and timing repair on the global routes
# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR) and
# run here, so that setup repair takes the flow's own arguments.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(SETUP_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Port buffers that repair took out
global_route -start_incremental
buffer_bare_inputs $::env(PORT_BUFFER)
detailed_placement
global_route -end_incremental

# Diodes with a margin below the ratios. The SRAM inputs count too, because
# their run-time LEFs carry a gate area.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/grt_placement.rpt
set violations [check_antennas -report_file $::env(FLOW_REPORTS)/grt_antennas.txt]
utl::info FLW 1010 "$violations antenna violations left after global routing."

estimate_parasitics -global_routing
report_stage_timing grt $::env(FLOW_REPORTS)/grt_timing.txt

write_def $::env(RESULTS_DIR)/5_1_grt.def
