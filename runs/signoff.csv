name,figure,value
cla_part,bench_drain_latency_cycles,11
cla_part,bench_idle_nolayer_end_ns,5531.88
cla_part,bench_idle_nolayer_start_ns,4531.88
cla_part,bench_idle_paused_end_ns,8802.8
cla_part,bench_idle_paused_start_ns,7802.8
cla_part,bench_layers_p3_row_pass_cycles,128
cla_part,bench_row_pass_cycles,128
cla_part,bench_workload_end_ns,2126.47
cla_part,bench_workload_start_ns,56.616
cla_part,cell_area_um2,7541.84
cla_part,core_area_um2,40855.7
cla_part,die_area_um2,41248.6
cla_part,excepted_endpoints,0
cla_part,exceptions,4
cla_part,hold_slack_ns,0.001842
cla_part,period_ns,0.6734
cla_part,power_mw,96.3008
cla_part,setup_slack_ns,7.3e-05
cla_part,synth_cells,29437
cla_part,timed_endpoints,45618
cla_part,wire_length_um,1.2264e+06
cla_top_a,bench_drain_latency_cycles,11
cla_top_a,bench_idle_nolayer_end_ns,5531.88
cla_top_a,bench_idle_nolayer_start_ns,4531.88
cla_top_a,bench_idle_paused_end_ns,8802.8
cla_top_a,bench_idle_paused_start_ns,7802.8
cla_top_a,bench_layers_p3_row_pass_cycles,128
cla_top_a,bench_row_pass_cycles,128
cla_top_a,bench_workload_end_ns,2126.47
cla_top_a,bench_workload_start_ns,56.616
cla_top_a,cell_area_um2,3670.89
cla_top_a,core_area_um2,221986
cla_top_a,die_area_um2,226857
cla_top_a,excepted_endpoints,82
cla_top_a,exceptions,9
cla_top_a,hold_slack_ns,-0.006587
cla_top_a,max_delays_ns,2.0202
cla_top_a,period_ns,0.6734
cla_top_a,power_mw,432.545
cla_top_a,setup_slack_ns,-0.021002
cla_top_a,synth_cells,11740
cla_top_a,timed_endpoints,27321
cla_top_a,wire_length_um,542433
cla_top_b,bench_drain_latency_cycles,11
cla_top_b,bench_idle_nolayer_end_ns,5531.88
cla_top_b,bench_idle_nolayer_start_ns,4531.88
cla_top_b,bench_idle_paused_end_ns,8802.8
cla_top_b,bench_idle_paused_start_ns,7802.8
cla_top_b,bench_layers_p3_row_pass_cycles,128
cla_top_b,bench_row_pass_cycles,128
cla_top_b,bench_workload_end_ns,2126.47
cla_top_b,bench_workload_start_ns,56.616
cla_top_b,cell_area_um2,3634.6
cla_top_b,core_area_um2,221986
cla_top_b,die_area_um2,222409
cla_top_b,excepted_endpoints,82
cla_top_b,exceptions,9
cla_top_b,hold_slack_ns,-6.3e-05
cla_top_b,max_delays_ns,2.0202
cla_top_b,period_ns,0.6734
cla_top_b,power_mw,432.485
cla_top_b,setup_slack_ns,-0.027468
cla_top_b,synth_cells,11740
cla_top_b,timed_endpoints,27321
cla_top_b,wire_length_um,538388
