name,figure,value
vls,bench_idle_end_ns,3302
vls,bench_idle_start_ns,1030
vls,bench_load_end_ns,4989
vls,bench_load_start_ns,1988
vls,bench_pair_interval_cycles,2.39
vls,bench_partial_end_ns,3971
vls,bench_partial_start_ns,970
vls,bench_read_latency_cycles,12
vls,cell_area_um2,17199.5
vls,core_area_um2,52636.5
vls,die_area_um2,54678.2
vls,hold_slack_ns,0.01183
vls,period_ns,0.909
vls,power_mw,64.0693
vls,setup_slack_ns,0.01066
vls,synth_cells,82498
vls,wire_length_um,1.19927e+06
