name,figure,value
beryl_rcmc,bench_bist_end_ns,504527
beryl_rcmc,bench_bist_start_ns,366894
beryl_rcmc,bench_cycles,34987
beryl_rcmc,bench_group_latency_cycles,28
beryl_rcmc,bench_samples_per_cycle,1.9864
beryl_rcmc,bench_steady_end_ns,283935
beryl_rcmc,bench_steady_start_ns,230148
beryl_rcmc,bench_step_1_00_lost_cycles,14
beryl_rcmc,bench_step_1_00_period_cycles,2062
beryl_rcmc,bench_step_1_05_lost_cycles,14
beryl_rcmc,bench_step_1_05_period_cycles,2062
beryl_rcmc,bench_step_1_50_lost_cycles,14
beryl_rcmc,bench_step_1_50_period_cycles,2062
beryl_rcmc,bench_step_2_00_lost_cycles,14
beryl_rcmc,bench_step_2_00_period_cycles,2062
beryl_rcmc,cell_area_um2,529730
beryl_rcmc,core_area_um2,5.67668e+06
beryl_rcmc,die_area_um2,5.76265e+06
beryl_rcmc,excepted_endpoints,2940
beryl_rcmc,exceptions,15
beryl_rcmc,hold_slack_ns,0.029552
beryl_rcmc,max_delays_ns,8.695
beryl_rcmc,period_ns,8.695
beryl_rcmc,power_mw,183.461
beryl_rcmc,setup_slack_ns,0.067461
beryl_rcmc,synth_cells,12224
beryl_rcmc,timed_endpoints,45382
beryl_rcmc,wire_length_um,2.85901e+06
beryl_rcmc_1_2,bench_bist_end_ns,506579
beryl_rcmc_1_2,bench_bist_start_ns,368894
beryl_rcmc_1_2,bench_cycles,34987
beryl_rcmc_1_2,bench_group_latency_cycles,28
beryl_rcmc_1_2,bench_samples_per_cycle,1.9864
beryl_rcmc_1_2,bench_steady_end_ns,283935
beryl_rcmc_1_2,bench_steady_start_ns,230148
beryl_rcmc_1_2,bench_step_1_00_lost_cycles,14
beryl_rcmc_1_2,bench_step_1_00_period_cycles,2062
beryl_rcmc_1_2,bench_step_1_05_lost_cycles,14
beryl_rcmc_1_2,bench_step_1_05_period_cycles,2062
beryl_rcmc_1_2,bench_step_1_50_lost_cycles,14
beryl_rcmc_1_2,bench_step_1_50_period_cycles,2062
beryl_rcmc_1_2,bench_step_2_00_lost_cycles,14
beryl_rcmc_1_2,bench_step_2_00_period_cycles,2062
beryl_rcmc_1_2,cell_area_um2,529812
beryl_rcmc_1_2,core_area_um2,5.67668e+06
beryl_rcmc_1_2,die_area_um2,5.76265e+06
beryl_rcmc_1_2,excepted_endpoints,2944
beryl_rcmc_1_2,exceptions,15
beryl_rcmc_1_2,hold_slack_ns,0.0297
beryl_rcmc_1_2,max_delays_ns,8.695
beryl_rcmc_1_2,period_ns,8.695
beryl_rcmc_1_2,power_mw,183.464
beryl_rcmc_1_2,setup_slack_ns,0.067351
beryl_rcmc_1_2,synth_cells,12221
beryl_rcmc_1_2,timed_endpoints,45394
beryl_rcmc_1_2,wire_length_um,2.85987e+06
beryl_rcmc_1_3,bench_bist_end_ns,506579
beryl_rcmc_1_3,bench_bist_start_ns,368894
beryl_rcmc_1_3,bench_cycles,34987
beryl_rcmc_1_3,bench_group_latency_cycles,28
beryl_rcmc_1_3,bench_samples_per_cycle,1.9864
beryl_rcmc_1_3,bench_steady_end_ns,283935
beryl_rcmc_1_3,bench_steady_start_ns,230148
beryl_rcmc_1_3,bench_step_1_00_lost_cycles,14
beryl_rcmc_1_3,bench_step_1_00_period_cycles,2062
beryl_rcmc_1_3,bench_step_1_05_lost_cycles,14
beryl_rcmc_1_3,bench_step_1_05_period_cycles,2062
beryl_rcmc_1_3,bench_step_1_50_lost_cycles,14
beryl_rcmc_1_3,bench_step_1_50_period_cycles,2062
beryl_rcmc_1_3,bench_step_2_00_lost_cycles,14
beryl_rcmc_1_3,bench_step_2_00_period_cycles,2062
beryl_rcmc_1_3,cell_area_um2,530364
beryl_rcmc_1_3,core_area_um2,5.67668e+06
beryl_rcmc_1_3,die_area_um2,5.76265e+06
beryl_rcmc_1_3,excepted_endpoints,2956
beryl_rcmc_1_3,exceptions,15
beryl_rcmc_1_3,hold_slack_ns,0.031068
beryl_rcmc_1_3,max_delays_ns,8.695
beryl_rcmc_1_3,period_ns,8.695
beryl_rcmc_1_3,power_mw,183.488
beryl_rcmc_1_3,setup_slack_ns,0.067156
beryl_rcmc_1_3,synth_cells,12268
beryl_rcmc_1_3,timed_endpoints,45410
beryl_rcmc_1_3,wire_length_um,2.86378e+06
rcmc_partition,bench_bist_end_ns,504527
rcmc_partition,bench_bist_start_ns,366894
rcmc_partition,bench_cycles,34987
rcmc_partition,bench_group_latency_cycles,28
rcmc_partition,bench_samples_per_cycle,1.9864
rcmc_partition,bench_steady_end_ns,283935
rcmc_partition,bench_steady_start_ns,230148
rcmc_partition,bench_step_1_00_lost_cycles,14
rcmc_partition,bench_step_1_00_period_cycles,2062
rcmc_partition,bench_step_1_05_lost_cycles,14
rcmc_partition,bench_step_1_05_period_cycles,2062
rcmc_partition,bench_step_1_50_lost_cycles,14
rcmc_partition,bench_step_1_50_period_cycles,2062
rcmc_partition,bench_step_2_00_lost_cycles,14
rcmc_partition,bench_step_2_00_period_cycles,2062
rcmc_partition,cell_area_um2,337849
rcmc_partition,core_area_um2,1.06016e+06
rcmc_partition,die_area_um2,1.07862e+06
rcmc_partition,excepted_endpoints,0
rcmc_partition,exceptions,6
rcmc_partition,hold_slack_ns,0.043981
rcmc_partition,period_ns,8.695
rcmc_partition,power_mw,36.045
rcmc_partition,setup_slack_ns,0.0476
rcmc_partition,synth_cells,17849
rcmc_partition,timed_endpoints,17380
rcmc_partition,wire_length_um,1.46848e+06
