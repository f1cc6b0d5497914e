name,figure,value
fibrolite_xbar,bench_idle_latency_cycles,8
fibrolite_xbar,bench_requests_per_cycle,8
fibrolite_xbar,bench_throttle_cycles,3
fibrolite_xbar,cell_area_um2,16826.2
fibrolite_xbar,core_area_um2,43235.7
fibrolite_xbar,die_area_um2,44157.5
fibrolite_xbar,excepted_endpoints,112
fibrolite_xbar,exceptions,18
fibrolite_xbar,hold_slack_ns,0.00754
fibrolite_xbar,max_delays_ns,0.909
fibrolite_xbar,period_ns,0.909
fibrolite_xbar,power_mw,98.8652
fibrolite_xbar,setup_slack_ns,0.016844
fibrolite_xbar,synth_cells,87712
fibrolite_xbar,timed_endpoints,105668
fibrolite_xbar,wire_length_um,571122
fibrolite_xbar_1200,bench_idle_latency_cycles,8
fibrolite_xbar_1200,bench_requests_per_cycle,8
fibrolite_xbar_1200,bench_throttle_cycles,3
fibrolite_xbar_1200,cell_area_um2,16999.5
fibrolite_xbar_1200,core_area_um2,43235.7
fibrolite_xbar_1200,die_area_um2,44157.5
fibrolite_xbar_1200,excepted_endpoints,112
fibrolite_xbar_1200,exceptions,18
fibrolite_xbar_1200,hold_slack_ns,0.006289
fibrolite_xbar_1200,max_delays_ns,0.833
fibrolite_xbar_1200,period_ns,0.833
fibrolite_xbar_1200,power_mw,107.526
fibrolite_xbar_1200,requests_per_ns,9.75475
fibrolite_xbar_1200,setup_slack_ns,0.012887
fibrolite_xbar_1200,synth_cells,86545
fibrolite_xbar_1200,timed_endpoints,106180
fibrolite_xbar_1200,wire_length_um,577439
fibrolite_xbar_eco,bench_idle_latency_cycles,8
fibrolite_xbar_eco,bench_requests_per_cycle,8
fibrolite_xbar_eco,bench_throttle_cycles,3
fibrolite_xbar_eco,cell_area_um2,16747.2
fibrolite_xbar_eco,core_area_um2,43235.7
fibrolite_xbar_eco,die_area_um2,44157.5
fibrolite_xbar_eco,excepted_endpoints,112
fibrolite_xbar_eco,exceptions,18
fibrolite_xbar_eco,hold_slack_ns,0.006748
fibrolite_xbar_eco,max_delays_ns,0.909
fibrolite_xbar_eco,period_ns,0.909
fibrolite_xbar_eco,power_mw,99.6747
fibrolite_xbar_eco,setup_slack_ns,0.014459
fibrolite_xbar_eco,synth_cells,85211
fibrolite_xbar_eco,timed_endpoints,106180
fibrolite_xbar_eco,wire_length_um,562540
