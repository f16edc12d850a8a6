name,figure,value
reduction_engine,bench_ingress_flits_per_kcycle,1000
reduction_engine,bench_lanes,32
reduction_engine,bench_result_latency_cycles,17
reduction_engine,cell_area_um2,7522.26
reduction_engine,core_area_um2,119822
reduction_engine,die_area_um2,121774
reduction_engine,excepted_endpoints,62
reduction_engine,exceptions,5
reduction_engine,hold_slack_ns,0.01164
reduction_engine,ingress_flits_per_kcycle_at_32_lanes,1000
reduction_engine,multicycles,3
reduction_engine,period_ns,1.111
reduction_engine,power_mw,152.472
reduction_engine,setup_slack_ns,0.018438
reduction_engine,synth_cells,35332
reduction_engine,timed_endpoints,55739
reduction_engine,wire_length_um,582826
reduction_engine_eco,bench_ingress_flits_per_kcycle,1000
reduction_engine_eco,bench_lanes,32
reduction_engine_eco,bench_result_latency_cycles,17
reduction_engine_eco,cell_area_um2,7303.02
reduction_engine_eco,core_area_um2,119822
reduction_engine_eco,die_area_um2,121774
reduction_engine_eco,excepted_endpoints,62
reduction_engine_eco,exceptions,5
reduction_engine_eco,hold_slack_ns,0.010965
reduction_engine_eco,ingress_flits_per_kcycle_at_32_lanes,1000
reduction_engine_eco,multicycles,3
reduction_engine_eco,period_ns,1.111
reduction_engine_eco,power_mw,152.454
reduction_engine_eco,setup_slack_ns,0.012724
reduction_engine_eco,synth_cells,35332
reduction_engine_eco,timed_endpoints,55733
reduction_engine_eco,wire_length_um,593412
reduction_slice,bench_ingress_flits_per_kcycle,1000
reduction_slice,bench_lanes,32
reduction_slice,bench_result_latency_cycles,17
reduction_slice,cell_area_um2,3924.8
reduction_slice,core_area_um2,18571
reduction_slice,die_area_um2,19121.5
reduction_slice,excepted_endpoints,0
reduction_slice,exceptions,1
reduction_slice,hold_slack_ns,0.013584
reduction_slice,period_ns,1.111
reduction_slice,power_mw,31.4782
reduction_slice,setup_slack_ns,0.049686
reduction_slice,synth_cells,24224
reduction_slice,timed_endpoints,24044
reduction_slice,wire_length_um,213349
