name,figure,value
cla_part,bench_drain_latency_cycles,11
cla_part,bench_idle_nolayer_end_ns,5531.88
cla_part,bench_idle_nolayer_start_ns,4531.88
cla_part,bench_idle_paused_end_ns,8802.8
cla_part,bench_idle_paused_start_ns,7802.8
cla_part,bench_layers_p3_row_pass_cycles,128
cla_part,bench_row_pass_cycles,128
cla_part,bench_stall_row_latency_p1_cycles,15
cla_part,bench_stall_row_latency_p2_cycles,13
cla_part,bench_workload_end_ns,2126.47
cla_part,bench_workload_start_ns,56.616
cla_part,cell_area_um2,7558.75
cla_part,core_area_um2,40952.8
cla_part,die_area_um2,41346.5
cla_part,excepted_endpoints,0
cla_part,exceptions,4
cla_part,hold_slack_ns,0.001332
cla_part,period_ns,0.6734
cla_part,power_mw,96.906
cla_part,setup_slack_ns,-0.002416
cla_part,synth_cells,29488
cla_part,timed_endpoints,45618
cla_part,wire_length_um,1.19913e+06
cla_top_a,bench_drain_latency_cycles,11
cla_top_a,bench_idle_nolayer_end_ns,5531.88
cla_top_a,bench_idle_nolayer_start_ns,4531.88
cla_top_a,bench_idle_paused_end_ns,8802.8
cla_top_a,bench_idle_paused_start_ns,7802.8
cla_top_a,bench_layers_p3_row_pass_cycles,128
cla_top_a,bench_row_pass_cycles,128
cla_top_a,bench_stall_row_latency_p1_cycles,15
cla_top_a,bench_stall_row_latency_p2_cycles,13
cla_top_a,bench_workload_end_ns,2126.47
cla_top_a,bench_workload_start_ns,56.616
cla_top_a,cell_area_um2,3901.27
cla_top_a,core_area_um2,221986
cla_top_a,die_area_um2,226857
cla_top_a,excepted_endpoints,84
cla_top_a,exceptions,9
cla_top_a,hold_slack_ns,-0.000367
cla_top_a,max_delays_ns,2.0202
cla_top_a,period_ns,0.6734
cla_top_a,power_mw,435.388
cla_top_a,setup_slack_ns,-0.002018
cla_top_a,synth_cells,12382
cla_top_a,timed_endpoints,27838
cla_top_a,wire_length_um,539137
cla_top_b,bench_drain_latency_cycles,11
cla_top_b,bench_idle_nolayer_end_ns,5531.88
cla_top_b,bench_idle_nolayer_start_ns,4531.88
cla_top_b,bench_idle_paused_end_ns,8802.8
cla_top_b,bench_idle_paused_start_ns,7802.8
cla_top_b,bench_layers_p3_row_pass_cycles,128
cla_top_b,bench_row_pass_cycles,128
cla_top_b,bench_stall_row_latency_p1_cycles,15
cla_top_b,bench_stall_row_latency_p2_cycles,13
cla_top_b,bench_workload_end_ns,2126.47
cla_top_b,bench_workload_start_ns,56.616
cla_top_b,cell_area_um2,3754.96
cla_top_b,core_area_um2,221986
cla_top_b,die_area_um2,222409
cla_top_b,excepted_endpoints,84
cla_top_b,exceptions,9
cla_top_b,hold_slack_ns,-0.001337
cla_top_b,max_delays_ns,2.0202
cla_top_b,period_ns,0.6734
cla_top_b,power_mw,435.133
cla_top_b,setup_slack_ns,-0.028292
cla_top_b,synth_cells,12382
cla_top_b,timed_endpoints,27838
cla_top_b,wire_length_um,532744
