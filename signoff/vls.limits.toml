# Tickseed-VLS block limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times full-load power, taken at the full-load workload

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
workload = "+test=full_load"       # every line paired, both subchannels at peak
from_ns = "load_start_ns"          # peak window, after the saturating phase
to_ns = "load_end_ns"

[timing]
max_delay_ns = 0.909               # crossings and asynchronous inputs within one core period

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.909                  # 1.1 GHz

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.5                    # 400 MHz fabric clock

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]    # hold, setup

# Port budgets, as shares of the delay's clock period
[[timing.port]]
name = ["sch_*"]
modes = ["func", "mbist"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["dpa_*", "dpb_*"]
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["fe_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func", "mbist"]
input_pct = [0, 50]                # of the hclk period
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]                # scan ports, and every port in shift
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Goals
[[goal]]
figure = "bench_pair_interval_cycles"   # saturating phase of the full-load run
max = 2.75                              # full DDR5-6400 rate

[[goal]]
figure = "bench_max_read_latency_cycles" # second half's first beat to corrected line
max = 12

[[goal]]
figure = "die_area_um2"                 # frozen outline: 285.228 x 191.700 um bounding box, L-shaped core at 53%
max = 54680
