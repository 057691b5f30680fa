name,figure,value
vls,bench_idle_end_ns,3302
vls,bench_idle_start_ns,1030
vls,bench_load_end_ns,4990
vls,bench_load_start_ns,1989
vls,bench_pair_interval_cycles,2.39
vls,bench_partial_end_ns,3971
vls,bench_partial_start_ns,970
vls,bench_read_latency_cycles,12
vls,cell_area_um2,17286.2
vls,core_area_um2,52636.5
vls,die_area_um2,54678.2
vls,excepted_endpoints,1564
vls,exceptions,13
vls,hold_slack_ns,0.009408
vls,max_delays_ns,0.909
vls,period_ns,0.909
vls,power_mw,62.3138
vls,setup_slack_ns,0.020069
vls,synth_cells,85068
vls,timed_endpoints,143668
vls,wire_length_um,1.26859e+06
