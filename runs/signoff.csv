name,figure,value
bdm_lane,bench_msym_per_s,280.03
bdm_lane,bench_workload_end_ns,39493
bdm_lane,bench_workload_start_ns,7654
bdm_lane,cell_area_um2,379357
bdm_lane,core_area_um2,1.06028e+06
bdm_lane,die_area_um2,1.20306e+06
bdm_lane,excepted_endpoints,0
bdm_lane,exceptions,6
bdm_lane,hold_slack_ns,0.016181
bdm_lane,period_ns,7.142
bdm_lane,power_mw,17.777
bdm_lane,setup_slack_ns,0.725759
bdm_lane,synth_cells,16692
bdm_lane,timed_endpoints,29135
bdm_lane,wire_length_um,1.03549e+06
bdm_lane_150,bench_msym_per_s,300.03
bdm_lane_150,bench_workload_end_ns,37128
bdm_lane_150,bench_workload_start_ns,7414
bdm_lane_150,cell_area_um2,379357
bdm_lane_150,core_area_um2,1.06028e+06
bdm_lane_150,die_area_um2,1.20306e+06
bdm_lane_150,excepted_endpoints,0
bdm_lane_150,exceptions,6
bdm_lane_150,hold_slack_ns,0.016181
bdm_lane_150,period_ns,6.666
bdm_lane_150,power_mw,18.9476
bdm_lane_150,setup_slack_ns,0.249759
bdm_lane_150,synth_cells,16692
bdm_lane_150,timed_endpoints,29135
bdm_lane_150,wire_length_um,1.03549e+06
bdm_top,bench_msym_per_s,280.03
bdm_top,bench_workload_end_ns,39493
bdm_top,bench_workload_start_ns,7654
bdm_top,cell_area_um2,431354
bdm_top,core_area_um2,1.23224e+06
bdm_top,die_area_um2,6.36719e+06
bdm_top,excepted_endpoints,2692
bdm_top,exceptions,40
bdm_top,hold_slack_ns,0.024372
bdm_top,max_delays_ns,6.5
bdm_top,own_power_mw,18.5151
bdm_top,period_ns,7.142
bdm_top,power_mw,89.635
bdm_top,setup_slack_ns,1.10765
bdm_top,synth_cells,11331
bdm_top,timed_endpoints,38367
bdm_top,wire_length_um,2.26429e+06
bdm_top_150,bench_msym_per_s,300.03
bdm_top_150,bench_workload_end_ns,37128
bdm_top_150,bench_workload_start_ns,7414
bdm_top_150,cell_area_um2,431354
bdm_top_150,core_area_um2,1.23224e+06
bdm_top_150,die_area_um2,6.36719e+06
bdm_top_150,excepted_endpoints,2692
bdm_top_150,exceptions,40
bdm_top_150,hold_slack_ns,0.024372
bdm_top_150,max_delays_ns,6.5
bdm_top_150,own_power_mw,19.806
bdm_top_150,period_ns,6.666
bdm_top_150,power_mw,95.609
bdm_top_150,setup_slack_ns,0.631646
bdm_top_150,synth_cells,11331
bdm_top_150,timed_endpoints,38367
bdm_top_150,wire_length_um,2.26429e+06
