name,figure,value
vls,bench_idle_end_ns,3302
vls,bench_idle_start_ns,1030
vls,bench_load_end_ns,4990
vls,bench_load_start_ns,1989
vls,bench_pair_interval_cycles,2.39
vls,bench_partial_end_ns,3971
vls,bench_partial_start_ns,970
vls,bench_read_latency_cycles,12
vls,cell_area_um2,17055.5
vls,core_area_um2,52636.5
vls,die_area_um2,54678.2
vls,hold_slack_ns,0.007362
vls,period_ns,0.909
vls,power_mw,63.6916
vls,setup_slack_ns,0.017674
vls,synth_cells,83148
vls,wire_length_um,1.24497e+06
