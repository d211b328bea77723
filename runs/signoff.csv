name,figure,value
vce_bank,bench_bank_vertex_updates_per_cycle,1.3303
vce_bank,bench_cycles,1629
vce_bank,bench_hit_updates_per_cycle,4
vce_bank,bench_line_stream_updates_per_cycle,4
vce_bank,bench_miss_latency_cycles,10
vce_bank,bench_pinned_set_updates_per_cycle,1
vce_bank,bench_shift_end_ns,4475.62
vce_bank,bench_shift_start_ns,874.375
vce_bank,bench_vertex_updates_per_cycle,0.3333
vce_bank,bench_workload_end_ns,1620.62
vce_bank,bench_workload_start_ns,370.625
vce_bank,cell_area_um2,3020.04
vce_bank,core_area_um2,10020
vce_bank,die_area_um2,10491.8
vce_bank,excepted_endpoints,0
vce_bank,exceptions,2
vce_bank,hold_slack_ns,0.009405
vce_bank,period_ns,1.25
vce_bank,power_mw,65.0303
vce_bank,setup_slack_ns,0.022363
vce_bank,synth_cells,17557
vce_bank,timed_endpoints,17789
vce_bank,wire_length_um,218898
vce_bank-shift,bench_bank_vertex_updates_per_cycle,1.3303
vce_bank-shift,bench_cycles,4323
vce_bank-shift,bench_hit_updates_per_cycle,4
vce_bank-shift,bench_line_stream_updates_per_cycle,4
vce_bank-shift,bench_miss_latency_cycles,9
vce_bank-shift,bench_pinned_set_updates_per_cycle,1
vce_bank-shift,bench_shift_end_ns,4475.62
vce_bank-shift,bench_shift_start_ns,874.375
vce_bank-shift,bench_vertex_updates_per_cycle,0.3333
vce_bank-shift,bench_workload_end_ns,1620.62
vce_bank-shift,bench_workload_start_ns,370.625
vce_bank-shift,cell_area_um2,3020.04
vce_bank-shift,core_area_um2,10020
vce_bank-shift,die_area_um2,10491.8
vce_bank-shift,excepted_endpoints,0
vce_bank-shift,exceptions,2
vce_bank-shift,hold_slack_ns,0.009405
vce_bank-shift,period_ns,1.25
vce_bank-shift,setup_slack_ns,0.022363
vce_bank-shift,synth_cells,17557
vce_bank-shift,timed_endpoints,17789
vce_bank-shift,wire_length_um,218898
vce_top,bench_bank_vertex_updates_per_cycle,1.3303
vce_top,bench_cycles,1629
vce_top,bench_hit_updates_per_cycle,4
vce_top,bench_line_stream_updates_per_cycle,4
vce_top,bench_miss_latency_cycles,10
vce_top,bench_pinned_set_updates_per_cycle,1
vce_top,bench_shift_end_ns,4475.62
vce_top,bench_shift_start_ns,874.375
vce_top,bench_vertex_updates_per_cycle,0.3333
vce_top,bench_workload_end_ns,1620.62
vce_top,bench_workload_start_ns,370.625
vce_top,cell_area_um2,7102.84
vce_top,core_area_um2,73652.3
vce_top,die_area_um2,74854
vce_top,excepted_endpoints,9
vce_top,exceptions,8
vce_top,hold_slack_ns,0.001405
vce_top,max_delays_ns,11.25
vce_top,period_ns,1.25
vce_top,power_mw,295.091
vce_top,setup_slack_ns,0.017098
vce_top,synth_cells,35411
vce_top,timed_endpoints,39938
vce_top,wire_length_um,507871
vce_top-shift,bench_bank_vertex_updates_per_cycle,1.3303
vce_top-shift,bench_cycles,4695
vce_top-shift,bench_hit_updates_per_cycle,4
vce_top-shift,bench_line_stream_updates_per_cycle,4
vce_top-shift,bench_miss_latency_cycles,10
vce_top-shift,bench_pinned_set_updates_per_cycle,1
vce_top-shift,bench_shift_end_ns,4475.62
vce_top-shift,bench_shift_start_ns,874.375
vce_top-shift,bench_vertex_updates_per_cycle,0.3333
vce_top-shift,bench_workload_end_ns,1620.62
vce_top-shift,bench_workload_start_ns,370.625
vce_top-shift,cell_area_um2,7102.84
vce_top-shift,core_area_um2,73652.3
vce_top-shift,die_area_um2,74854
vce_top-shift,excepted_endpoints,9
vce_top-shift,exceptions,8
vce_top-shift,hold_slack_ns,0.001405
vce_top-shift,max_delays_ns,11.25
vce_top-shift,period_ns,1.25
vce_top-shift,power_mw,24.2231
vce_top-shift,setup_slack_ns,0.017098
vce_top-shift,synth_cells,35411
vce_top-shift,timed_endpoints,39938
vce_top-shift,wire_length_um,507871
