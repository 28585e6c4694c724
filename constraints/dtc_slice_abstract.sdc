# dtc_slice, timing views (ps, fF)

# Core clock
# The views carry no driver, derate or uncertainty: the top adds its own,
# and a driving cell on the clock port would enter every arc.
create_clock -name clk -period 909 [get_ports clk]
