name,figure,value
tcu_slice,bench_probe_latency_cycles,6
tcu_slice,bench_requests_per_cycle,2.977
tcu_slice,cell_area_um2,4446.39
tcu_slice,core_area_um2,13455.6
tcu_slice,die_area_um2,13961.8
tcu_slice,excepted_endpoints,24
tcu_slice,exceptions,6
tcu_slice,hold_slack_ns,0.005027
tcu_slice,period_ns,1.176
tcu_slice,power_mw,14.9259
tcu_slice,setup_slack_ns,0.021688
tcu_slice,synth_cells,29935
tcu_slice,timed_endpoints,43205
tcu_slice,wire_length_um,203087
