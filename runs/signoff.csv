name,figure,value
biarritz_swi,bench_input_stall_cycles,0
biarritz_swi,bench_row_cycles,280
biarritz_swi,bench_row_latency_cycles,196
biarritz_swi,cell_area_um2,490702
biarritz_swi,core_area_um2,5.54905e+06
biarritz_swi,die_area_um2,5.64974e+06
biarritz_swi,excepted_endpoints,2710
biarritz_swi,exceptions,14
biarritz_swi,hold_slack_ns,0.089917
biarritz_swi,max_delays_ns,13.333
biarritz_swi,period_ns,13.333
biarritz_swi,power_mw,96.0919
biarritz_swi,setup_slack_ns,0.533308
biarritz_swi,standard_cell_power_mw,24.9946
biarritz_swi,synth_cells,27567
biarritz_swi,timed_endpoints,41643
biarritz_swi,wire_length_um,2.47912e+06
biarritz_swi_90,bench_input_stall_cycles,0
biarritz_swi_90,bench_row_cycles,280
biarritz_swi_90,bench_row_latency_cycles,197
biarritz_swi_90,cell_area_um2,512256
biarritz_swi_90,core_area_um2,5.54905e+06
biarritz_swi_90,die_area_um2,5.64974e+06
biarritz_swi_90,excepted_endpoints,2726
biarritz_swi_90,exceptions,14
biarritz_swi_90,hold_slack_ns,0.073188
biarritz_swi_90,max_delays_ns,11.111
biarritz_swi_90,period_ns,11.111
biarritz_swi_90,power_mw,116.696
biarritz_swi_90,setup_slack_ns,0.451336
biarritz_swi_90,synth_cells,29641
biarritz_swi_90,timed_endpoints,43315
biarritz_swi_90,wire_length_um,2.57013e+06
biarritz_swi_compact,bench_input_stall_cycles,0
biarritz_swi_compact,bench_row_cycles,280
biarritz_swi_compact,bench_row_latency_cycles,196
biarritz_swi_compact,cell_area_um2,483117
biarritz_swi_compact,core_area_um2,4.13513e+06
biarritz_swi_compact,die_area_um2,4.22211e+06
biarritz_swi_compact,excepted_endpoints,2708
biarritz_swi_compact,exceptions,14
biarritz_swi_compact,hold_slack_ns,0.078284
biarritz_swi_compact,max_delays_ns,13.333
biarritz_swi_compact,period_ns,13.333
biarritz_swi_compact,power_mw,95.8579
biarritz_swi_compact,setup_slack_ns,0.598305
biarritz_swi_compact,synth_cells,27720
biarritz_swi_compact,timed_endpoints,41579
biarritz_swi_compact,wire_length_um,2.25651e+06
biarritz_swi_reva1,bench_input_stall_cycles,0
biarritz_swi_reva1,bench_row_cycles,280
biarritz_swi_reva1,bench_row_latency_cycles,196
biarritz_swi_reva1,cell_area_um2,490702
biarritz_swi_reva1,core_area_um2,5.54905e+06
biarritz_swi_reva1,die_area_um2,5.64974e+06
biarritz_swi_reva1,excepted_endpoints,2710
biarritz_swi_reva1,exceptions,14
biarritz_swi_reva1,hold_slack_ns,0.089917
biarritz_swi_reva1,max_delays_ns,13.333
biarritz_swi_reva1,period_ns,13.333
biarritz_swi_reva1,power_mw,96.0921
biarritz_swi_reva1,setup_slack_ns,0.533089
biarritz_swi_reva1,synth_cells,27720
biarritz_swi_reva1,timed_endpoints,41643
biarritz_swi_reva1,wire_length_um,2.47983e+06
biarritz_swi_revb,bench_input_stall_cycles,0
biarritz_swi_revb,bench_row_cycles,280
biarritz_swi_revb,bench_row_latency_cycles,196
biarritz_swi_revb,cell_area_um2,491953
biarritz_swi_revb,core_area_um2,5.54905e+06
biarritz_swi_revb,die_area_um2,5.64974e+06
biarritz_swi_revb,eco_touched_share,0.00585202
biarritz_swi_revb,excepted_endpoints,2710
biarritz_swi_revb,exceptions,14
biarritz_swi_revb,hold_slack_ns,0.089917
biarritz_swi_revb,max_delays_ns,13.333
biarritz_swi_revb,period_ns,13.333
biarritz_swi_revb,power_mw,96.0966
biarritz_swi_revb,setup_slack_ns,0.533306
biarritz_swi_revb,synth_cells,27567
biarritz_swi_revb,timed_endpoints,41643
biarritz_swi_revb,wire_length_um,2.5455e+06
biarritz_swi_revb1,bench_input_stall_cycles,0
biarritz_swi_revb1,bench_row_cycles,280
biarritz_swi_revb1,bench_row_latency_cycles,196
biarritz_swi_revb1,cell_area_um2,491953
biarritz_swi_revb1,core_area_um2,5.54905e+06
biarritz_swi_revb1,die_area_um2,5.64974e+06
biarritz_swi_revb1,excepted_endpoints,2710
biarritz_swi_revb1,exceptions,14
biarritz_swi_revb1,hold_slack_ns,0.089917
biarritz_swi_revb1,max_delays_ns,13.333
biarritz_swi_revb1,period_ns,13.333
biarritz_swi_revb1,power_mw,96.0967
biarritz_swi_revb1,setup_slack_ns,0.533089
biarritz_swi_revb1,synth_cells,27720
biarritz_swi_revb1,timed_endpoints,41643
biarritz_swi_revb1,wire_length_um,2.54621e+06
