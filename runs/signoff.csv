name,figure,value
lbt_subband,bench_cycles,100809
lbt_subband,bench_decision_latency_cycles,1068
lbt_subband,bench_workload_beats_per_slot,460
lbt_subband,bench_workload_cycles_per_slot,6750
lbt_subband,bench_workload_end_ns,73829
lbt_subband,bench_workload_slots,4
lbt_subband,bench_workload_start_ns,54040
lbt_subband,cell_area_um2,4692.02
lbt_subband,core_area_um2,7861.83
lbt_subband,die_area_um2,14091.7
lbt_subband,excepted_endpoints,604
lbt_subband,exceptions,8
lbt_subband,hold_slack_ns,0.003654
lbt_subband,max_delays_ns,0.7407
lbt_subband,period_ns,0.7407
lbt_subband,power_mw,33.2376
lbt_subband,setup_slack_ns,0.032327
lbt_subband,synth_cells,28029
lbt_subband,timed_endpoints,25338
lbt_subband,wire_length_um,186537
lbt_top,bench_cycles,100809
lbt_top,bench_decision_latency_cycles,1068
lbt_top,bench_workload_beats_per_slot,460
lbt_top,bench_workload_cycles_per_slot,6750
lbt_top,bench_workload_end_ns,73829
lbt_top,bench_workload_slots,4
lbt_top,bench_workload_start_ns,54040
lbt_top,cell_area_um2,8934.61
lbt_top,core_area_um2,131584
lbt_top,die_area_um2,133252
lbt_top,die_aspect,2
lbt_top,excepted_endpoints,356
lbt_top,exceptions,12
lbt_top,hold_slack_ns,0.004633
lbt_top,max_delays_ns,5.7407
lbt_top,period_ns,0.7407
lbt_top,power_mw,209.437
lbt_top,setup_slack_ns,0.033148
lbt_top,synth_cells,33156
lbt_top,timed_endpoints,62366
lbt_top,wire_length_um,617625
lbt_top_eco,bench_cycles,100809
lbt_top_eco,bench_decision_latency_cycles,1068
lbt_top_eco,bench_workload_beats_per_slot,460
lbt_top_eco,bench_workload_cycles_per_slot,6750
lbt_top_eco,bench_workload_end_ns,73829
lbt_top_eco,bench_workload_slots,4
lbt_top_eco,bench_workload_start_ns,54040
lbt_top_eco,cell_area_um2,8935.16
lbt_top_eco,core_area_um2,131584
lbt_top_eco,die_area_um2,133252
lbt_top_eco,die_aspect,2
lbt_top_eco,excepted_endpoints,356
lbt_top_eco,exceptions,12
lbt_top_eco,hold_slack_ns,0.004633
lbt_top_eco,max_delays_ns,5.7407
lbt_top_eco,period_ns,0.7407
lbt_top_eco,power_mw,209.437
lbt_top_eco,setup_slack_ns,0.032944
lbt_top_eco,synth_cells,33191
lbt_top_eco,timed_endpoints,62366
lbt_top_eco,wire_length_um,619233
