name,figure,value
eider_ha,bench_core_cycles_per_request,1
eider_ha,bench_mc_cycles_per_read,2
eider_ha,bench_spec_read_core_cycles,7
eider_ha,cell_area_um2,7325.63
eider_ha,core_area_um2,73497.6
eider_ha,die_area_um2,74120.2
eider_ha,excepted_endpoints,388
eider_ha,exceptions,28
eider_ha,hold_slack_ns,0.005112
eider_ha,max_delays_ns,8.472
eider_ha,period_ns,1.111
eider_ha,power_mw,193.471
eider_ha,setup_slack_ns,0.060493
eider_ha,synth_cells,28647
eider_ha,timed_endpoints,55680
eider_ha,wire_length_um,802508
eider_ha_1ghz,bench_cancel_candidates,128
eider_ha_1ghz,bench_cancels_effective,128
eider_ha_1ghz,bench_cancels_sent,128
eider_ha_1ghz,bench_core_cycles_per_request,1
eider_ha_1ghz,bench_mc_cycles_per_read,2
eider_ha_1ghz,bench_spec_read_core_cycles,7
eider_ha_1ghz,cancels_beyond_candidates,0
eider_ha_1ghz,cancels_effective_beyond_sent,0
eider_ha_1ghz,candidates_not_cancelled,0
eider_ha_1ghz,cell_area_um2,7338.67
eider_ha_1ghz,core_area_um2,73497.6
eider_ha_1ghz,die_area_um2,74120.2
eider_ha_1ghz,excepted_endpoints,388
eider_ha_1ghz,exceptions,28
eider_ha_1ghz,hold_slack_ns,0.008277
eider_ha_1ghz,max_delays_ns,8.15
eider_ha_1ghz,period_ns,1
eider_ha_1ghz,power_mw,209.831
eider_ha_1ghz,setup_slack_ns,0.040511
eider_ha_1ghz,synth_cells,28749
eider_ha_1ghz,timed_endpoints,55680
eider_ha_1ghz,wire_length_um,806405
eider_ha_b0,bench_cancel_candidates,128
eider_ha_b0,bench_cancels_effective,128
eider_ha_b0,bench_cancels_sent,128
eider_ha_b0,bench_core_cycles_per_request,1
eider_ha_b0,bench_mc_cycles_per_read,2
eider_ha_b0,bench_spec_read_core_cycles,7
eider_ha_b0,cancels_beyond_candidates,0
eider_ha_b0,cancels_effective_beyond_sent,0
eider_ha_b0,candidates_not_cancelled,0
eider_ha_b0,cell_area_um2,7384.89
eider_ha_b0,core_area_um2,73497.6
eider_ha_b0,die_area_um2,74120.2
eider_ha_b0,excepted_endpoints,388
eider_ha_b0,exceptions,28
eider_ha_b0,hold_slack_ns,0.00669
eider_ha_b0,max_delays_ns,8.472
eider_ha_b0,period_ns,1.111
eider_ha_b0,power_mw,191.198
eider_ha_b0,setup_slack_ns,0.08966
eider_ha_b0,synth_cells,28749
eider_ha_b0,timed_endpoints,55680
eider_ha_b0,wire_length_um,808463
ha_slice,bench_core_cycles_per_request,1
ha_slice,bench_mc_cycles_per_read,2
ha_slice,bench_spec_read_core_cycles,7
ha_slice,cell_area_um2,3548.03
ha_slice,core_area_um2,9314
ha_slice,die_area_um2,9874.98
ha_slice,excepted_endpoints,0
ha_slice,exceptions,1
ha_slice,hold_slack_ns,0.00913
ha_slice,period_ns,1.111
ha_slice,power_mw,32.3413
ha_slice,setup_slack_ns,0.071233
ha_slice,synth_cells,20619
ha_slice,timed_endpoints,25508
ha_slice,wire_length_um,244606
ha_slice_1ghz,bench_cancel_candidates,128
ha_slice_1ghz,bench_cancels_effective,128
ha_slice_1ghz,bench_cancels_sent,128
ha_slice_1ghz,bench_core_cycles_per_request,1
ha_slice_1ghz,bench_mc_cycles_per_read,2
ha_slice_1ghz,bench_spec_read_core_cycles,7
ha_slice_1ghz,cancels_beyond_candidates,0
ha_slice_1ghz,cancels_effective_beyond_sent,0
ha_slice_1ghz,candidates_not_cancelled,0
ha_slice_1ghz,cell_area_um2,3430.89
ha_slice_1ghz,core_area_um2,9314
ha_slice_1ghz,die_area_um2,9874.98
ha_slice_1ghz,excepted_endpoints,0
ha_slice_1ghz,exceptions,2
ha_slice_1ghz,hold_slack_ns,0.009796
ha_slice_1ghz,period_ns,1
ha_slice_1ghz,power_mw,35.3809
ha_slice_1ghz,setup_slack_ns,0.043881
ha_slice_1ghz,synth_cells,19817
ha_slice_1ghz,timed_endpoints,20980
ha_slice_1ghz,wire_length_um,239556
ha_slice_b0,bench_cancel_candidates,128
ha_slice_b0,bench_cancels_effective,128
ha_slice_b0,bench_cancels_sent,128
ha_slice_b0,bench_core_cycles_per_request,1
ha_slice_b0,bench_mc_cycles_per_read,2
ha_slice_b0,bench_spec_read_core_cycles,7
ha_slice_b0,cancels_beyond_candidates,0
ha_slice_b0,cancels_effective_beyond_sent,0
ha_slice_b0,candidates_not_cancelled,0
ha_slice_b0,cell_area_um2,3496.36
ha_slice_b0,core_area_um2,9314
ha_slice_b0,die_area_um2,9874.98
ha_slice_b0,excepted_endpoints,0
ha_slice_b0,exceptions,1
ha_slice_b0,hold_slack_ns,0.009593
ha_slice_b0,period_ns,1.111
ha_slice_b0,power_mw,31.9102
ha_slice_b0,setup_slack_ns,0.06025
ha_slice_b0,synth_cells,19817
ha_slice_b0,timed_endpoints,25613
ha_slice_b0,wire_length_um,242747
