# dtc, timing views from the final top (ps, fF)

# Clocks
# The routed trees are timed, so their insertion delay enters every arc. The
# views carry no driver, derate or uncertainty: the chip adds its own, and a
# driving cell on a clock port would enter every arc too. The scan enable
# stays free, so that the chip's shift mode finds the scan arcs. The views
# set no port budget either, so both revisions share this file.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

# Leave the scan paths between registers to the shift mode
# A scan hop from one slice's scan output to the next slice's scan input
# starts on the falling edge and crosses two slices' budgets, so it would
# set the view's minimum period of clk to about 1.1 ns. Those paths carry a
# bit only with scan_en at 1, which no functional run sets (the testbench
# asserts it). The functional constraints leave their setup to the shift
# mode too, which sign-off times at 10 ns. Paths from the scan input ports
# keep their setup, so the view still has the scan arcs.
set scan_inputs [concat [get_pins -quiet -hierarchical */SI] \
  [get_pins -quiet -hierarchical */scan_in*] [get_pins -quiet scan_lockup_*/D]]
if {[llength $scan_inputs]} {
  set_false_path -setup -from [all_registers] -to $scan_inputs
}
