name,figure,value
bdm_lane,bench_msym_per_s,280.03
bdm_lane,bench_workload_end_ns,39493
bdm_lane,bench_workload_start_ns,7654
bdm_lane,cell_area_um2,363874
bdm_lane,core_area_um2,1.06028e+06
bdm_lane,die_area_um2,1.20306e+06
bdm_lane,excepted_endpoints,0
bdm_lane,exceptions,6
bdm_lane,hold_slack_ns,0.025283
bdm_lane,period_ns,7.142
bdm_lane,power_mw,18.0059
bdm_lane,setup_slack_ns,0.243114
bdm_lane,synth_cells,16630
bdm_lane,timed_endpoints,28821
bdm_lane,wire_length_um,1.01218e+06
bdm_top,bench_msym_per_s,280.03
bdm_top,bench_workload_end_ns,39493
bdm_top,bench_workload_start_ns,7654
bdm_top,cell_area_um2,423309
bdm_top,core_area_um2,1.23224e+06
bdm_top,die_area_um2,6.36719e+06
bdm_top,excepted_endpoints,2874
bdm_top,exceptions,40
bdm_top,hold_slack_ns,0.026667
bdm_top,max_delays_ns,7
bdm_top,own_power_mw,20.3015
bdm_top,period_ns,7.142
bdm_top,power_mw,92.3369
bdm_top,setup_slack_ns,0.913545
bdm_top,synth_cells,11316
bdm_top,timed_endpoints,38253
bdm_top,wire_length_um,2.27192e+06
