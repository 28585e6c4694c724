# dtc_slice, timing views from the routed slice (ps, fF)

# Core clock
# The routed tree is timed, so its insertion delay enters every arc. The
# views carry no driver, derate or uncertainty: the top adds its own, and a
# driving cell on the clock port would enter every arc too. The scan enable
# stays free, so that the top's shift mode finds the scan arcs.
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks clk]
