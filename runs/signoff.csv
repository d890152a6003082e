name,figure,value
tomelloso_mc,bench_cycles,4407
tomelloso_mc,bench_idle_request_latency_cycles,11
tomelloso_mc,bench_mixed_bus_busy_pct,90.6
tomelloso_mc,bench_reserved_slot_shortfall,0
tomelloso_mc,bench_rowhit_bus_busy_pct,98
tomelloso_mc,bench_workload_end_ns,55093.8
tomelloso_mc,bench_workload_start_ns,5093.8
tomelloso_mc,cell_area_um2,714888
tomelloso_mc,core_area_um2,6.97045e+06
tomelloso_mc,die_area_um2,7.08724e+06
tomelloso_mc,excepted_endpoints,12544
tomelloso_mc,exceptions,16
tomelloso_mc,hold_slack_ns,0.048841
tomelloso_mc,max_delays_ns,30
tomelloso_mc,period_ns,12.5
tomelloso_mc,power_mw,167.235
tomelloso_mc,setup_slack_ns,0.064697
tomelloso_mc,synth_cells,51413
tomelloso_mc,timed_endpoints,48641
tomelloso_mc,wire_length_um,4.61161e+06
