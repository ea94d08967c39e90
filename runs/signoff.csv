name,figure,value
gavdos_lin,bench_latency_cycles,7
gavdos_lin,bench_samples_per_cycle,4
gavdos_lin,bench_wave_latency_cycles,2
gavdos_lin,cell_area_um2,693349
gavdos_lin,core_area_um2,2.75323e+06
gavdos_lin,die_area_um2,2.82773e+06
gavdos_lin,excepted_endpoints,358
gavdos_lin,exceptions,15
gavdos_lin,hold_slack_ns,0.066151
gavdos_lin,max_delays_ns,7.142
gavdos_lin,period_ns,7.142
gavdos_lin,power_mw,49.6452
gavdos_lin,setup_slack_ns,0.819661
gavdos_lin,synth_cells,41229
gavdos_lin,timed_endpoints,20968
gavdos_lin,wire_length_um,3.25076e+06
