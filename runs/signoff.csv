name,figure,value
ha_slice,bench_core_cycles_per_request,1
ha_slice,bench_mc_cycles_per_read,2
ha_slice,bench_spec_read_core_cycles,7
ha_slice,cell_area_um2,3379.16
ha_slice,core_area_um2,9743.61
ha_slice,die_area_um2,10376.1
ha_slice,excepted_endpoints,0
ha_slice,exceptions,1
ha_slice,hold_slack_ns,0.010103
ha_slice,period_ns,1.111
ha_slice,power_mw,31.9966
ha_slice,setup_slack_ns,0.080401
ha_slice,synth_cells,19715
ha_slice,timed_endpoints,25065
ha_slice,wire_length_um,229309
