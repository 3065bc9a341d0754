name,figure,value
mattole_fwd,bench_flits_per_kcycle,500
mattole_fwd,bench_latency_cycles,12
mattole_fwd,cell_area_um2,1.1275e+06
mattole_fwd,core_area_um2,3.5325e+06
mattole_fwd,die_area_um2,3.61538e+06
mattole_fwd,excepted_endpoints,3766
mattole_fwd,exceptions,24
mattole_fwd,hold_slack_ns,0.029523
mattole_fwd,max_delays_ns,67.5
mattole_fwd,period_ns,7.5
mattole_fwd,power_mw,90.8614
mattole_fwd,setup_slack_ns,0.24243
mattole_fwd,synth_cells,94326
mattole_fwd,timed_endpoints,38202
mattole_fwd,wire_length_um,4.59555e+06
mattole_fwd_eco1,bench_flits_per_kcycle,500
mattole_fwd_eco1,bench_latency_cycles,12
mattole_fwd_eco1,cell_area_um2,1.14635e+06
mattole_fwd_eco1,core_area_um2,3.59395e+06
mattole_fwd_eco1,die_area_um2,3.67758e+06
mattole_fwd_eco1,excepted_endpoints,3670
mattole_fwd_eco1,exceptions,24
mattole_fwd_eco1,hold_slack_ns,0.039107
mattole_fwd_eco1,max_delays_ns,67.5
mattole_fwd_eco1,period_ns,7.5
mattole_fwd_eco1,power_mw,120.18
mattole_fwd_eco1,setup_slack_ns,0.028341
mattole_fwd_eco1,synth_cells,102892
mattole_fwd_eco1,timed_endpoints,36294
mattole_fwd_eco1,wire_length_um,4.63666e+06
mattole_fwd_eco2,bench_flits_per_kcycle,500
mattole_fwd_eco2,bench_latency_cycles,12
mattole_fwd_eco2,cell_area_um2,1.14656e+06
mattole_fwd_eco2,core_area_um2,3.59395e+06
mattole_fwd_eco2,die_area_um2,3.67758e+06
mattole_fwd_eco2,excepted_endpoints,3670
mattole_fwd_eco2,exceptions,24
mattole_fwd_eco2,hold_slack_ns,0.039035
mattole_fwd_eco2,max_delays_ns,67.5
mattole_fwd_eco2,period_ns,7.5
mattole_fwd_eco2,power_mw,120.185
mattole_fwd_eco2,setup_slack_ns,0.306292
mattole_fwd_eco2,synth_cells,102892
mattole_fwd_eco2,timed_endpoints,36294
mattole_fwd_eco2,wire_length_um,4.63671e+06
mattole_fwd_timeout,bench_flits_per_kcycle,500
mattole_fwd_timeout,bench_latency_cycles,12
mattole_fwd_timeout,cell_area_um2,1.12521e+06
mattole_fwd_timeout,core_area_um2,3.52608e+06
mattole_fwd_timeout,die_area_um2,3.60887e+06
mattole_fwd_timeout,excepted_endpoints,3762
mattole_fwd_timeout,exceptions,24
mattole_fwd_timeout,hold_slack_ns,0.040099
mattole_fwd_timeout,max_delays_ns,67.5
mattole_fwd_timeout,period_ns,7.5
mattole_fwd_timeout,power_mw,93.0638
mattole_fwd_timeout,setup_slack_ns,0.177865
mattole_fwd_timeout,synth_cells,95006
mattole_fwd_timeout,timed_endpoints,38224
mattole_fwd_timeout,wire_length_um,4.66614e+06
