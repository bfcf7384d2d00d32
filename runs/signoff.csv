name,figure,value
bdm_lane,bench_msym_per_s,280.03
bdm_lane,bench_workload_end_ns,39493
bdm_lane,bench_workload_start_ns,7654
bdm_lane,cell_area_um2,374411
bdm_lane,core_area_um2,1.06028e+06
bdm_lane,die_area_um2,1.20306e+06
bdm_lane,excepted_endpoints,0
bdm_lane,exceptions,6
bdm_lane,hold_slack_ns,0.011252
bdm_lane,period_ns,7.142
bdm_lane,power_mw,16.531
bdm_lane,setup_slack_ns,0.714295
bdm_lane,synth_cells,16673
bdm_lane,timed_endpoints,29081
bdm_lane,wire_length_um,1.02051e+06
bdm_lane_150,bench_msym_per_s,300.03
bdm_lane_150,bench_workload_end_ns,37128
bdm_lane_150,bench_workload_start_ns,7414
bdm_lane_150,cell_area_um2,374411
bdm_lane_150,core_area_um2,1.06028e+06
bdm_lane_150,die_area_um2,1.20306e+06
bdm_lane_150,excepted_endpoints,0
bdm_lane_150,exceptions,6
bdm_lane_150,hold_slack_ns,0.011252
bdm_lane_150,period_ns,6.666
bdm_lane_150,power_mw,17.6147
bdm_lane_150,setup_slack_ns,0.238294
bdm_lane_150,synth_cells,16673
bdm_lane_150,timed_endpoints,29081
bdm_lane_150,wire_length_um,1.02051e+06
bdm_top,bench_msym_per_s,280.03
bdm_top,bench_workload_end_ns,39493
bdm_top,bench_workload_start_ns,7654
bdm_top,cell_area_um2,429000
bdm_top,core_area_um2,1.23224e+06
bdm_top,die_area_um2,6.36719e+06
bdm_top,excepted_endpoints,2874
bdm_top,exceptions,40
bdm_top,hold_slack_ns,0.02789
bdm_top,max_delays_ns,6.5
bdm_top,own_power_mw,18.4449
bdm_top,period_ns,7.142
bdm_top,power_mw,84.581
bdm_top,setup_slack_ns,1.07533
bdm_top,synth_cells,11323
bdm_top,timed_endpoints,38501
bdm_top,wire_length_um,2.20527e+06
bdm_top_150,bench_msym_per_s,300.03
bdm_top_150,bench_workload_end_ns,37128
bdm_top_150,bench_workload_start_ns,7414
bdm_top_150,cell_area_um2,429000
bdm_top_150,core_area_um2,1.23224e+06
bdm_top_150,die_area_um2,6.36719e+06
bdm_top_150,excepted_endpoints,2874
bdm_top_150,exceptions,40
bdm_top_150,hold_slack_ns,0.02789
bdm_top_150,max_delays_ns,6.5
bdm_top_150,own_power_mw,19.7309
bdm_top_150,period_ns,6.666
bdm_top_150,power_mw,90.2021
bdm_top_150,setup_slack_ns,0.599327
bdm_top_150,synth_cells,11323
bdm_top_150,timed_endpoints,38501
bdm_top_150,wire_length_um,2.20527e+06
bdm_top_rev2,bench_msym_per_s,280.03
bdm_top_rev2,bench_workload_end_ns,39493
bdm_top_rev2,bench_workload_start_ns,7654
bdm_top_rev2,cell_area_um2,429000
bdm_top_rev2,core_area_um2,1.23224e+06
bdm_top_rev2,die_area_um2,6.36719e+06
bdm_top_rev2,excepted_endpoints,2874
bdm_top_rev2,exceptions,40
bdm_top_rev2,hold_slack_ns,0.027889
bdm_top_rev2,max_delays_ns,6.5
bdm_top_rev2,own_power_mw,18.4449
bdm_top_rev2,period_ns,7.142
bdm_top_rev2,power_mw,84.581
bdm_top_rev2,setup_slack_ns,1.07533
bdm_top_rev2,synth_cells,11315
bdm_top_rev2,timed_endpoints,38501
bdm_top_rev2,wire_length_um,2.2054e+06
bdm_top_rev2_150,bench_msym_per_s,300.03
bdm_top_rev2_150,bench_workload_end_ns,37128
bdm_top_rev2_150,bench_workload_start_ns,7414
bdm_top_rev2_150,cell_area_um2,429000
bdm_top_rev2_150,core_area_um2,1.23224e+06
bdm_top_rev2_150,die_area_um2,6.36719e+06
bdm_top_rev2_150,excepted_endpoints,2874
bdm_top_rev2_150,exceptions,40
bdm_top_rev2_150,hold_slack_ns,0.027889
bdm_top_rev2_150,max_delays_ns,6.5
bdm_top_rev2_150,own_power_mw,19.7309
bdm_top_rev2_150,period_ns,6.666
bdm_top_rev2_150,power_mw,90.2021
bdm_top_rev2_150,setup_slack_ns,0.599327
bdm_top_rev2_150,synth_cells,11315
bdm_top_rev2_150,timed_endpoints,38501
bdm_top_rev2_150,wire_length_um,2.2054e+06
bdm_top_rev3,bench_msym_per_s,280.03
bdm_top_rev3,bench_workload_end_ns,39493
bdm_top_rev3,bench_workload_start_ns,7654
bdm_top_rev3,cell_area_um2,431517
bdm_top_rev3,core_area_um2,1.23224e+06
bdm_top_rev3,die_area_um2,6.36719e+06
bdm_top_rev3,excepted_endpoints,2874
bdm_top_rev3,exceptions,40
bdm_top_rev3,hold_slack_ns,0.0228
bdm_top_rev3,max_delays_ns,6.5
bdm_top_rev3,own_power_mw,18.6095
bdm_top_rev3,period_ns,7.142
bdm_top_rev3,power_mw,84.7457
bdm_top_rev3,setup_slack_ns,1.06637
bdm_top_rev3,synth_cells,11317
bdm_top_rev3,timed_endpoints,38501
bdm_top_rev3,wire_length_um,2.19776e+06
bdm_top_rev3_150,bench_msym_per_s,300.03
bdm_top_rev3_150,bench_workload_end_ns,37128
bdm_top_rev3_150,bench_workload_start_ns,7414
bdm_top_rev3_150,cell_area_um2,431517
bdm_top_rev3_150,core_area_um2,1.23224e+06
bdm_top_rev3_150,die_area_um2,6.36719e+06
bdm_top_rev3_150,excepted_endpoints,2874
bdm_top_rev3_150,exceptions,40
bdm_top_rev3_150,hold_slack_ns,0.0228
bdm_top_rev3_150,max_delays_ns,6.5
bdm_top_rev3_150,own_power_mw,19.9077
bdm_top_rev3_150,period_ns,6.666
bdm_top_rev3_150,power_mw,90.379
bdm_top_rev3_150,setup_slack_ns,0.590368
bdm_top_rev3_150,synth_cells,11317
bdm_top_rev3_150,timed_endpoints,38501
bdm_top_rev3_150,wire_length_um,2.19776e+06
