# dtc clocks for power (ps)

# Read the clocks alone
# The port budgets of the functional constraints change no power figure, and
# at the top's flat size they take ten minutes to compute.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
