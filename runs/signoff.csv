name,figure,value
tcu,bench_probe_latency_cycles,6
tcu,bench_requests_per_cycle,2.972
tcu,cell_area_um2,2811.61
tcu,core_area_um2,123942
tcu,die_area_um2,125561
tcu,excepted_endpoints,2647
tcu,exceptions,13
tcu,hold_slack_ns,0.005361
tcu,max_delays_ns,11.176
tcu,period_ns,1.176
tcu,power_mw,111.082
tcu,setup_slack_ns,0.010856
tcu,synth_cells,16334
tcu,timed_endpoints,20438
tcu,wire_length_um,314744
tcu_eco,bench_probe_latency_cycles,6
tcu_eco,bench_requests_per_cycle,2.998
tcu_eco,bench_sweep_requests_per_cycle,2.986
tcu_eco,cell_area_um2,2808.09
tcu_eco,core_area_um2,123942
tcu_eco,die_area_um2,125561
tcu_eco,excepted_endpoints,2647
tcu_eco,exceptions,13
tcu_eco,hold_slack_ns,0.006817
tcu_eco,max_delays_ns,11.176
tcu_eco,period_ns,1.176
tcu_eco,power_mw,110.549
tcu_eco,setup_slack_ns,0.014988
tcu_eco,synth_cells,16437
tcu_eco,timed_endpoints,20438
tcu_eco,wire_length_um,312973
tcu_slice,cell_area_um2,3674.28
tcu_slice,core_area_um2,12116.6
tcu_slice,die_area_um2,12597.1
tcu_slice,excepted_endpoints,24
tcu_slice,exceptions,6
tcu_slice,hold_slack_ns,0.003092
tcu_slice,period_ns,1.176
tcu_slice,power_mw,13.351
tcu_slice,setup_slack_ns,0.049146
tcu_slice,synth_cells,24934
tcu_slice,timed_endpoints,36257
tcu_slice,wire_length_um,172857
tcu_slice_eco,cell_area_um2,3674.28
tcu_slice_eco,cell_leakage_mw,0.0106341
tcu_slice_eco,core_area_um2,12116.6
tcu_slice_eco,die_area_um2,12597.1
tcu_slice_eco,excepted_endpoints,24
tcu_slice_eco,exceptions,6
tcu_slice_eco,hold_slack_ns,0.003084
tcu_slice_eco,period_ns,1.176
tcu_slice_eco,power_mw,13.2861
tcu_slice_eco,setup_slack_ns,0.051512
tcu_slice_eco,synth_cells,24934
tcu_slice_eco,timed_endpoints,36257
tcu_slice_eco,wire_length_um,172857
