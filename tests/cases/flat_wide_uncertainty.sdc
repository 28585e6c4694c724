# dtc, functional mode with a mistaken setup uncertainty (ps)

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk

# Widen the core clock's setup uncertainty to 600 ps
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan idle
set_case_analysis 0 [get_ports scan_en]
