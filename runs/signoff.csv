name,figure,value
bdm_lane,bench_msym_per_s,280.03
bdm_lane,bench_workload_end_ns,39493
bdm_lane,bench_workload_start_ns,7654
bdm_lane,cell_area_um2,374606
bdm_lane,core_area_um2,1.06028e+06
bdm_lane,die_area_um2,1.20306e+06
bdm_lane,excepted_endpoints,0
bdm_lane,exceptions,6
bdm_lane,hold_slack_ns,0.026376
bdm_lane,period_ns,7.142
bdm_lane,power_mw,17.8925
bdm_lane,setup_slack_ns,0.236635
bdm_lane,synth_cells,16630
bdm_lane,timed_endpoints,29081
bdm_lane,wire_length_um,1.01883e+06
bdm_top,bench_msym_per_s,280.03
bdm_top,bench_workload_end_ns,39493
bdm_top,bench_workload_start_ns,7654
bdm_top,cell_area_um2,430528
bdm_top,core_area_um2,1.23224e+06
bdm_top,die_area_um2,6.36719e+06
bdm_top,excepted_endpoints,2874
bdm_top,exceptions,40
bdm_top,hold_slack_ns,0.017036
bdm_top,max_delays_ns,7
bdm_top,own_power_mw,18.7186
bdm_top,period_ns,7.142
bdm_top,power_mw,90.2277
bdm_top,setup_slack_ns,0.808416
bdm_top,synth_cells,11327
bdm_top,timed_endpoints,38501
bdm_top,wire_length_um,2.28789e+06
bdm_top_rev2,bench_msym_per_s,280.03
bdm_top_rev2,bench_workload_end_ns,39493
bdm_top_rev2,bench_workload_start_ns,7654
bdm_top_rev2,cell_area_um2,430528
bdm_top_rev2,core_area_um2,1.23224e+06
bdm_top_rev2,die_area_um2,6.36719e+06
bdm_top_rev2,excepted_endpoints,2874
bdm_top_rev2,exceptions,40
bdm_top_rev2,hold_slack_ns,0.017036
bdm_top_rev2,max_delays_ns,7
bdm_top_rev2,own_power_mw,18.7188
bdm_top_rev2,period_ns,7.142
bdm_top_rev2,power_mw,90.228
bdm_top_rev2,setup_slack_ns,0.808416
bdm_top_rev2,synth_cells,11313
bdm_top_rev2,timed_endpoints,38501
bdm_top_rev2,wire_length_um,2.28789e+06
