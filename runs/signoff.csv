name,figure,value
gimpo_det,bench_cycles,72490
gimpo_det,bench_idle_from_ns,9687
gimpo_det,bench_idle_to_ns,250527
gimpo_det,bench_samples_per_cycle,1
gimpo_det,bench_updates_per_cycle,0.25
gimpo_det,bench_workload_from_ns,112088
gimpo_det,bench_workload_to_ns,419288
gimpo_det,cell_area_um2,2.07749e+06
gimpo_det,core_area_um2,4.57435e+06
gimpo_det,die_area_um2,4.84204e+06
gimpo_det,excepted_endpoints,912
gimpo_det,exceptions,20
gimpo_det,hold_slack_ns,0.074243
gimpo_det,max_delays_ns,46.25
gimpo_det,period_ns,6.25
gimpo_det,power_mw,203.684
gimpo_det,setup_slack_ns,0.309169
gimpo_det,synth_cells,110969
gimpo_det,timed_endpoints,68758
gimpo_det,wire_length_um,5.67537e+06
gimpo_det_175,bench_cycles,72521
gimpo_det_175,bench_idle_from_ns,9007
gimpo_det_175,bench_idle_to_ns,228787
gimpo_det_175,bench_samples_per_cycle,1
gimpo_det_175,bench_updates_per_cycle,0.25
gimpo_det_175,bench_workload_from_ns,102629
gimpo_det_175,bench_workload_to_ns,383484
gimpo_det_175,cell_area_um2,2.14209e+06
gimpo_det_175,core_area_um2,4.57435e+06
gimpo_det_175,die_area_um2,4.84204e+06
gimpo_det_175,excepted_endpoints,920
gimpo_det_175,exceptions,20
gimpo_det_175,hold_slack_ns,0.095205
gimpo_det_175,max_delays_ns,45.714
gimpo_det_175,period_ns,5.714
gimpo_det_175,power_mw,224.806
gimpo_det_175,setup_slack_ns,0.031137
gimpo_det_175,synth_cells,112407
gimpo_det_175,timed_endpoints,68798
gimpo_det_175,wire_length_um,5.64593e+06
gimpo_det_175_area,bench_cycles,72521
gimpo_det_175_area,bench_idle_from_ns,9007
gimpo_det_175_area,bench_idle_to_ns,228787
gimpo_det_175_area,bench_samples_per_cycle,1
gimpo_det_175_area,bench_updates_per_cycle,0.25
gimpo_det_175_area,bench_workload_from_ns,102629
gimpo_det_175_area,bench_workload_to_ns,383484
gimpo_det_175_area,cell_area_um2,2.1156e+06
gimpo_det_175_area,core_area_um2,4.57435e+06
gimpo_det_175_area,die_area_um2,4.84204e+06
gimpo_det_175_area,excepted_endpoints,956
gimpo_det_175_area,exceptions,20
gimpo_det_175_area,hold_slack_ns,0.080498
gimpo_det_175_area,max_delays_ns,45.714
gimpo_det_175_area,period_ns,5.714
gimpo_det_175_area,power_mw,135.715
gimpo_det_175_area,setup_slack_ns,0.064152
gimpo_det_175_area,synth_cells,112571
gimpo_det_175_area,timed_endpoints,68914
gimpo_det_175_area,wire_length_um,5.81251e+06
gimpo_det_175_eco2,bench_cycles,72521
gimpo_det_175_eco2,bench_idle_from_ns,9007
gimpo_det_175_eco2,bench_idle_to_ns,228787
gimpo_det_175_eco2,bench_samples_per_cycle,1
gimpo_det_175_eco2,bench_updates_per_cycle,0.25
gimpo_det_175_eco2,bench_workload_from_ns,102629
gimpo_det_175_eco2,bench_workload_to_ns,383484
gimpo_det_175_eco2,cell_area_um2,2.14209e+06
gimpo_det_175_eco2,core_area_um2,4.57435e+06
gimpo_det_175_eco2,die_area_um2,4.84204e+06
gimpo_det_175_eco2,excepted_endpoints,956
gimpo_det_175_eco2,exceptions,20
gimpo_det_175_eco2,hold_slack_ns,0.094769
gimpo_det_175_eco2,max_delays_ns,45.714
gimpo_det_175_eco2,period_ns,5.714
gimpo_det_175_eco2,power_mw,224.869
gimpo_det_175_eco2,setup_slack_ns,0.030763
gimpo_det_175_eco2,synth_cells,112456
gimpo_det_175_eco2,timed_endpoints,68850
gimpo_det_175_eco2,wire_length_um,5.66007e+06
gimpo_det_175_lp,bench_cycles,72521
gimpo_det_175_lp,bench_idle_from_ns,9007
gimpo_det_175_lp,bench_idle_to_ns,228787
gimpo_det_175_lp,bench_samples_per_cycle,1
gimpo_det_175_lp,bench_updates_per_cycle,0.25
gimpo_det_175_lp,bench_workload_from_ns,102629
gimpo_det_175_lp,bench_workload_to_ns,383484
gimpo_det_175_lp,cell_area_um2,2.33114e+06
gimpo_det_175_lp,core_area_um2,4.57435e+06
gimpo_det_175_lp,die_area_um2,4.84204e+06
gimpo_det_175_lp,excepted_endpoints,956
gimpo_det_175_lp,exceptions,20
gimpo_det_175_lp,hold_slack_ns,0.088048
gimpo_det_175_lp,max_delays_ns,45.714
gimpo_det_175_lp,period_ns,5.714
gimpo_det_175_lp,power_mw,143.201
gimpo_det_175_lp,setup_slack_ns,0.063062
gimpo_det_175_lp,synth_cells,128045
gimpo_det_175_lp,timed_endpoints,68898
gimpo_det_175_lp,wire_length_um,6.57733e+06
gimpo_det_eco1,bench_cycles,72490
gimpo_det_eco1,bench_idle_from_ns,9687
gimpo_det_eco1,bench_idle_to_ns,250527
gimpo_det_eco1,bench_samples_per_cycle,1
gimpo_det_eco1,bench_updates_per_cycle,0.25
gimpo_det_eco1,bench_workload_from_ns,112088
gimpo_det_eco1,bench_workload_to_ns,419288
gimpo_det_eco1,cell_area_um2,2.0783e+06
gimpo_det_eco1,core_area_um2,4.57435e+06
gimpo_det_eco1,die_area_um2,4.84204e+06
gimpo_det_eco1,excepted_endpoints,920
gimpo_det_eco1,exceptions,20
gimpo_det_eco1,hold_slack_ns,0.074252
gimpo_det_eco1,max_delays_ns,46.25
gimpo_det_eco1,period_ns,6.25
gimpo_det_eco1,power_mw,203.752
gimpo_det_eco1,setup_slack_ns,0.309168
gimpo_det_eco1,synth_cells,111427
gimpo_det_eco1,timed_endpoints,68798
gimpo_det_eco1,wire_length_um,5.68935e+06
