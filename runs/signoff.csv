name,figure,value
sestri_bf,bench_idle_from_ns,64598.9
sestri_bf,bench_idle_to_ns,84598.9
sestri_bf,bench_line_sample_cycles,25
sestri_bf,bench_workload_from_ns,24388
sestri_bf,bench_workload_to_ns,63396
sestri_bf,cell_area_um2,2.88208e+06
sestri_bf,core_area_um2,6.88693e+06
sestri_bf,die_area_um2,7.02372e+06
sestri_bf,excepted_endpoints,598
sestri_bf,exceptions,17
sestri_bf,hold_slack_ns,0.156428
sestri_bf,max_delays_ns,8
sestri_bf,period_ns,8
sestri_bf,power_mw,225.433
sestri_bf,setup_slack_ns,0.052809
sestri_bf,synth_cells,141004
sestri_bf,timed_endpoints,85662
sestri_bf,wire_length_um,1.01626e+07
