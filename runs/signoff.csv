name,figure,value
xc_core,bench_engine_cycles_per_slot,192.83
xc_core,bench_latency_cycles,13
xc_core,bench_words_per_cycle,32
xc_core,cell_area_um2,188029
xc_core,core_area_um2,4.37533e+06
xc_core,die_area_um2,4.54199e+06
xc_core,excepted_endpoints,584
xc_core,exceptions,36
xc_core,hold_slack_ns,0.17403
xc_core,max_delays_ns,12.86
xc_core,multicycles,3
xc_core,period_ns,12.86
xc_core,power_mw,172.016
xc_core,setup_slack_ns,0.622665
xc_core,synth_cells,7320
xc_core,timed_endpoints,14753
xc_core,wire_length_um,1.58159e+06
xc_slice,bench_engine_cycles_per_slot,192.83
xc_slice,bench_latency_cycles,13
xc_slice,bench_words_per_cycle,32
xc_slice,cell_area_um2,200734
xc_slice,core_area_um2,371466
xc_slice,die_area_um2,392837
xc_slice,excepted_endpoints,0
xc_slice,exceptions,1
xc_slice,hold_slack_ns,0.098488
xc_slice,period_ns,12.86
xc_slice,power_mw,24.2855
xc_slice,setup_slack_ns,1.56223
xc_slice,synth_cells,10615
xc_slice,timed_endpoints,25740
xc_slice,wire_length_um,1.05281e+06
