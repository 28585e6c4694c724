# Wold-DTC slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the estimate of 25,000 cells per slice

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% drop; the top has 2.5

[routing]
top_layer = "M5"               # slices route M1 to M5

[power]
macro_mw = { fakeram_256x128 = 6.0 }   # each SRAM taken at 6 mW for the drop

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Slice outline at RTL freeze: 123.984 x 185.76 um, from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 23032
