name,figure,value
rambutan_scl,bench_branches_per_kcycle,1000
rambutan_scl,bench_cycles,10539
rambutan_scl,bench_fetch_latency_cycles,2
rambutan_scl,bench_retire_to_update_cycles,7
rambutan_scl,bench_workload_end_ns,11585
rambutan_scl,bench_workload_start_ns,475
rambutan_scl,cell_area_um2,7517.38
rambutan_scl,core_area_um2,14115.4
rambutan_scl,die_area_um2,15189
rambutan_scl,excepted_endpoints,14335
rambutan_scl,exceptions,11
rambutan_scl,hold_slack_ns,0.008671
rambutan_scl,max_delays_ns,1.111
rambutan_scl,period_ns,1.111
rambutan_scl,power_mw,58.9828
rambutan_scl,setup_slack_ns,0.006478
rambutan_scl,synth_cells,39878
rambutan_scl,timed_endpoints,43048
rambutan_scl,wire_length_um,457236
rambutan_scl_1ghz,bench_branches_per_kcycle,1000
rambutan_scl_1ghz,bench_cycles,10539
rambutan_scl_1ghz,bench_fetch_latency_cycles,2
rambutan_scl_1ghz,bench_retire_to_update_cycles,7
rambutan_scl_1ghz,bench_workload_end_ns,11585
rambutan_scl_1ghz,bench_workload_start_ns,475
rambutan_scl_1ghz,cell_area_um2,7566.09
rambutan_scl_1ghz,core_area_um2,14115.4
rambutan_scl_1ghz,die_area_um2,15189
rambutan_scl_1ghz,excepted_endpoints,14333
rambutan_scl_1ghz,exceptions,11
rambutan_scl_1ghz,hold_slack_ns,0.008843
rambutan_scl_1ghz,max_delays_ns,1
rambutan_scl_1ghz,period_ns,1
rambutan_scl_1ghz,power_mw,67.5913
rambutan_scl_1ghz,setup_slack_ns,0.009511
rambutan_scl_1ghz,synth_cells,39878
rambutan_scl_1ghz,timed_endpoints,43062
rambutan_scl_1ghz,wire_length_um,458031
