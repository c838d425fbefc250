name,figure,value
biarritz_swi,bench_input_stall_cycles,0
biarritz_swi,bench_row_cycles,280
biarritz_swi,bench_row_latency_cycles,196
biarritz_swi,cell_area_um2,545596
biarritz_swi,core_area_um2,5.54905e+06
biarritz_swi,die_area_um2,5.64974e+06
biarritz_swi,excepted_endpoints,2652
biarritz_swi,exceptions,14
biarritz_swi,hold_slack_ns,0.112405
biarritz_swi,max_delays_ns,13.333
biarritz_swi,period_ns,13.333
biarritz_swi,power_mw,104.776
biarritz_swi,setup_slack_ns,0.36014
biarritz_swi,synth_cells,28317
biarritz_swi,timed_endpoints,43761
biarritz_swi,wire_length_um,2.48351e+06
