name,figure,value
gavdos_lin,bench_latency_cycles,7
gavdos_lin,bench_samples_per_cycle,4
gavdos_lin,bench_wave_latency_cycles,2
gavdos_lin,cell_area_um2,700041
gavdos_lin,core_area_um2,2.5352e+06
gavdos_lin,die_area_um2,2.60672e+06
gavdos_lin,excepted_endpoints,358
gavdos_lin,exceptions,15
gavdos_lin,hold_slack_ns,0.106329
gavdos_lin,max_delays_ns,7.142
gavdos_lin,period_ns,7.142
gavdos_lin,power_mw,48.6189
gavdos_lin,setup_slack_ns,0.882195
gavdos_lin,synth_cells,40967
gavdos_lin,timed_endpoints,20968
gavdos_lin,wire_length_um,3.13307e+06
gavdos_lin-m1,bench_latency_cycles,7
gavdos_lin-m1,bench_samples_per_cycle,4
gavdos_lin-m1,bench_wave_latency_cycles,2
gavdos_lin-m1,cell_area_um2,700041
gavdos_lin-m1,core_area_um2,2.5352e+06
gavdos_lin-m1,die_area_um2,2.60672e+06
gavdos_lin-m1,eco_cells_changed,0
gavdos_lin-m1,excepted_endpoints,358
gavdos_lin-m1,exceptions,15
gavdos_lin-m1,hold_slack_ns,0.106818
gavdos_lin-m1,max_delays_ns,7.142
gavdos_lin-m1,period_ns,7.142
gavdos_lin-m1,power_mw,48.6818
gavdos_lin-m1,setup_slack_ns,0.685572
gavdos_lin-m1,synth_cells,41054
gavdos_lin-m1,timed_endpoints,20968
gavdos_lin-m1,wire_length_um,3.12905e+06
gavdos_lin-revb,bench_latency_cycles,7
gavdos_lin-revb,bench_samples_per_cycle,4
gavdos_lin-revb,bench_wave_latency_cycles,2
gavdos_lin-revb,cell_area_um2,700041
gavdos_lin-revb,core_area_um2,2.5352e+06
gavdos_lin-revb,die_area_um2,2.60672e+06
gavdos_lin-revb,eco_cells_touched,0
gavdos_lin-revb,excepted_endpoints,358
gavdos_lin-revb,exceptions,15
gavdos_lin-revb,hold_slack_ns,0.106329
gavdos_lin-revb,max_delays_ns,7.142
gavdos_lin-revb,period_ns,7.142
gavdos_lin-revb,power_mw,48.6561
gavdos_lin-revb,setup_slack_ns,0.882195
gavdos_lin-revb,synth_cells,47776
gavdos_lin-revb,timed_endpoints,20968
gavdos_lin-revb,wire_length_um,3.13713e+06
gavdos_lin-revb-m1,bench_latency_cycles,7
gavdos_lin-revb-m1,bench_samples_per_cycle,4
gavdos_lin-revb-m1,bench_wave_latency_cycles,2
gavdos_lin-revb-m1,cell_area_um2,700041
gavdos_lin-revb-m1,core_area_um2,2.5352e+06
gavdos_lin-revb-m1,die_area_um2,2.60672e+06
gavdos_lin-revb-m1,eco_cells_changed,0
gavdos_lin-revb-m1,excepted_endpoints,358
gavdos_lin-revb-m1,exceptions,15
gavdos_lin-revb-m1,hold_slack_ns,0.106818
gavdos_lin-revb-m1,max_delays_ns,7.142
gavdos_lin-revb-m1,period_ns,7.142
gavdos_lin-revb-m1,power_mw,48.7187
gavdos_lin-revb-m1,setup_slack_ns,0.685572
gavdos_lin-revb-m1,synth_cells,47776
gavdos_lin-revb-m1,timed_endpoints,20968
gavdos_lin-revb-m1,wire_length_um,3.1331e+06
gavdos_lin_170,bench_latency_cycles,7
gavdos_lin_170,bench_samples_per_cycle,4
gavdos_lin_170,bench_wave_latency_cycles,2
gavdos_lin_170,cell_area_um2,735525
gavdos_lin_170,core_area_um2,2.5352e+06
gavdos_lin_170,die_area_um2,2.60672e+06
gavdos_lin_170,excepted_endpoints,358
gavdos_lin_170,exceptions,15
gavdos_lin_170,hold_slack_ns,0.105627
gavdos_lin_170,max_delays_ns,5.882
gavdos_lin_170,period_ns,5.882
gavdos_lin_170,power_mw,41.1484
gavdos_lin_170,setup_slack_ns,0.09077
gavdos_lin_170,synth_cells,41686
gavdos_lin_170,timed_endpoints,21076
gavdos_lin_170,wire_length_um,3.37873e+06
gavdos_lin_170-revb,bench_latency_cycles,7
gavdos_lin_170-revb,bench_samples_per_cycle,4
gavdos_lin_170-revb,bench_wave_latency_cycles,2
gavdos_lin_170-revb,cell_area_um2,736434
gavdos_lin_170-revb,core_area_um2,2.5352e+06
gavdos_lin_170-revb,die_area_um2,2.60672e+06
gavdos_lin_170-revb,eco_cells_touched,328
gavdos_lin_170-revb,excepted_endpoints,358
gavdos_lin_170-revb,exceptions,15
gavdos_lin_170-revb,hold_slack_ns,0.105617
gavdos_lin_170-revb,max_delays_ns,5.882
gavdos_lin_170-revb,period_ns,5.882
gavdos_lin_170-revb,power_mw,41.224
gavdos_lin_170-revb,setup_slack_ns,0.07924
gavdos_lin_170-revb,synth_cells,51016
gavdos_lin_170-revb,timed_endpoints,21076
gavdos_lin_170-revb,wire_length_um,3.38391e+06
gavdos_lin_170c,bench_latency_cycles,7
gavdos_lin_170c,bench_samples_per_cycle,4
gavdos_lin_170c,bench_wave_latency_cycles,2
gavdos_lin_170c,cell_area_um2,728540
gavdos_lin_170c,core_area_um2,2.07531e+06
gavdos_lin_170c,die_area_um2,2.14007e+06
gavdos_lin_170c,excepted_endpoints,360
gavdos_lin_170c,exceptions,15
gavdos_lin_170c,hold_slack_ns,0.094182
gavdos_lin_170c,max_delays_ns,5.882
gavdos_lin_170c,period_ns,5.882
gavdos_lin_170c,power_mw,39.5206
gavdos_lin_170c,setup_slack_ns,0.231565
gavdos_lin_170c,synth_cells,41686
gavdos_lin_170c,timed_endpoints,21077
gavdos_lin_170c,wire_length_um,3.28015e+06
gavdos_lin_170c-revb,bench_latency_cycles,7
gavdos_lin_170c-revb,bench_samples_per_cycle,4
gavdos_lin_170c-revb,bench_wave_latency_cycles,2
gavdos_lin_170c-revb,cell_area_um2,728540
gavdos_lin_170c-revb,core_area_um2,2.07531e+06
gavdos_lin_170c-revb,die_area_um2,2.14007e+06
gavdos_lin_170c-revb,eco_cells_touched,0
gavdos_lin_170c-revb,excepted_endpoints,360
gavdos_lin_170c-revb,exceptions,15
gavdos_lin_170c-revb,hold_slack_ns,0.094182
gavdos_lin_170c-revb,max_delays_ns,5.882
gavdos_lin_170c-revb,period_ns,5.882
gavdos_lin_170c-revb,power_mw,39.558
gavdos_lin_170c-revb,setup_slack_ns,0.231565
gavdos_lin_170c-revb,synth_cells,50087
gavdos_lin_170c-revb,timed_endpoints,21077
gavdos_lin_170c-revb,wire_length_um,3.28366e+06
gavdos_lin_170m,bench_latency_cycles,7
gavdos_lin_170m,bench_samples_per_cycle,4
gavdos_lin_170m,bench_wave_latency_cycles,2
gavdos_lin_170m,cell_area_um2,699859
gavdos_lin_170m,core_area_um2,1.92265e+06
gavdos_lin_170m,die_area_um2,1.98498e+06
gavdos_lin_170m,excepted_endpoints,358
gavdos_lin_170m,exceptions,15
gavdos_lin_170m,hold_slack_ns,0.120337
gavdos_lin_170m,max_delays_ns,5.882
gavdos_lin_170m,period_ns,5.882
gavdos_lin_170m,power_mw,40.9933
gavdos_lin_170m,setup_slack_ns,0.157236
gavdos_lin_170m,synth_cells,40776
gavdos_lin_170m,timed_endpoints,19774
gavdos_lin_170m,wire_length_um,2.96967e+06
gavdos_lin_170m-revb,bench_latency_cycles,7
gavdos_lin_170m-revb,bench_samples_per_cycle,4
gavdos_lin_170m-revb,bench_wave_latency_cycles,2
gavdos_lin_170m-revb,cell_area_um2,699859
gavdos_lin_170m-revb,core_area_um2,1.92265e+06
gavdos_lin_170m-revb,die_area_um2,1.98498e+06
gavdos_lin_170m-revb,eco_cells_touched,0
gavdos_lin_170m-revb,excepted_endpoints,358
gavdos_lin_170m-revb,exceptions,15
gavdos_lin_170m-revb,hold_slack_ns,0.120337
gavdos_lin_170m-revb,max_delays_ns,5.882
gavdos_lin_170m-revb,period_ns,5.882
gavdos_lin_170m-revb,power_mw,41.0352
gavdos_lin_170m-revb,setup_slack_ns,0.157236
gavdos_lin_170m-revb,synth_cells,48171
gavdos_lin_170m-revb,timed_endpoints,19774
gavdos_lin_170m-revb,wire_length_um,2.97328e+06
