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
cla_part,cell_area_um2,7388.97
cla_part,core_area_um2,40758.7
cla_part,die_area_um2,41150.6
cla_part,excepted_endpoints,0
cla_part,exceptions,4
cla_part,hold_slack_ns,0.0032
cla_part,period_ns,0.6734
cla_part,power_mw,94.9557
cla_part,setup_slack_ns,-0.105311
cla_part,synth_cells,29437
cla_part,timed_endpoints,45396
cla_part,wire_length_um,1.20787e+06
