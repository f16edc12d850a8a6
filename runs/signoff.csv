name,figure,value
reduction_slice,bench_ingress_flits_per_kcycle,1000
reduction_slice,bench_lanes,32
reduction_slice,bench_result_latency_cycles,17
reduction_slice,cell_area_um2,3765.18
reduction_slice,core_area_um2,18996.5
reduction_slice,die_area_um2,19553.5
reduction_slice,excepted_endpoints,0
reduction_slice,exceptions,1
reduction_slice,hold_slack_ns,0.006603
reduction_slice,period_ns,1.111
reduction_slice,power_mw,31.4135
reduction_slice,setup_slack_ns,0.033951
reduction_slice,synth_cells,24224
reduction_slice,timed_endpoints,24044
reduction_slice,wire_length_um,214456
