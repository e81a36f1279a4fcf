name,figure,value
xc_slice,bench_engine_cycles_per_slot,192.83
xc_slice,bench_latency_cycles,13
xc_slice,bench_words_per_cycle,32
xc_slice,cell_area_um2,201402
xc_slice,core_area_um2,371466
xc_slice,die_area_um2,392837
xc_slice,excepted_endpoints,0
xc_slice,exceptions,2
xc_slice,hold_slack_ns,0.074278
xc_slice,period_ns,12.86
xc_slice,power_mw,23.7794
xc_slice,setup_slack_ns,1.85292
xc_slice,synth_cells,10615
xc_slice,timed_endpoints,20716
xc_slice,wire_length_um,1.01763e+06
