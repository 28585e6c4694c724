# Wold-DTC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the estimate of 18,000 cells at the top

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% drop; each slice has 0.5

[routing]
top_layer = "M7"               # the top routes to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz, both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Depth-test port: 40% of the core period each way
[[timing.port]]
name = ["dt_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# L2 port in the base revision: 45% each way
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# APB: 50% of its own period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other port and every port in scan shift; drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained hits: one request beat per cycle, from the workload run
[[goal]]
figure = "bench_hit_beats_per_cycle"
min = 1.0

# Hit latency from the depth-test port back to it
[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# The same limit in the sustained workload: the specification's limit names no load
[[goal]]
figure = "bench_hit_latency_loaded_cycles"
max = 13

# Die outline at RTL freeze: two columns of four slices at 53% utilization
# (123.984 x 185.76 um each), the spine, the bands and the channels
[[goal]]
figure = "die_area_um2"
max = 277902
