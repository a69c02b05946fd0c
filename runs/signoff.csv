name,figure,value
eider_ha,bench_core_cycles_per_request,1
eider_ha,bench_mc_cycles_per_read,2
eider_ha,bench_spec_read_core_cycles,7
eider_ha,cell_area_um2,7591.47
eider_ha,core_area_um2,75372.8
eider_ha,die_area_um2,76003.2
eider_ha,excepted_endpoints,388
eider_ha,exceptions,28
eider_ha,hold_slack_ns,0.010535
eider_ha,max_delays_ns,8.472
eider_ha,period_ns,1.111
eider_ha,power_mw,191.841
eider_ha,setup_slack_ns,0.056383
eider_ha,synth_cells,27553
eider_ha,timed_endpoints,54160
eider_ha,wire_length_um,787321
ha_slice,bench_core_cycles_per_request,1
ha_slice,bench_mc_cycles_per_read,2
ha_slice,bench_spec_read_core_cycles,7
ha_slice,cell_area_um2,3400
ha_slice,core_area_um2,9743.61
ha_slice,die_area_um2,10376.1
ha_slice,excepted_endpoints,0
ha_slice,exceptions,1
ha_slice,hold_slack_ns,0.010579
ha_slice,period_ns,1.111
ha_slice,power_mw,32.0546
ha_slice,setup_slack_ns,0.091369
ha_slice,synth_cells,19715
ha_slice,timed_endpoints,25145
ha_slice,wire_length_um,229939
