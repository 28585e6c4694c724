# dtc, layout flow (ps, fF)

# Read the functional constraints
source constraints/dtc.sdc

# Free the scan enable
# Layout times scan_en as a plain input, so that the scan paths from QN to
# SI get hold repair at the functional clock; sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

# Time the scan enable at the shift clock
# scan_en only changes in shift, whose clock is 10 ns, so its tree into the
# spine and the slices gets 11 core periods for setup and keeps the hold
# check of the same edge. The shift constraints time it at 10 ns.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

# Leave scan_en out of the crossing into pclk
# scan_en is timed on clk, and the crossing's 909 ps maximum delay would hold
# its tree into the APB side to one core period. It is static in function,
# and in shift both clocks are one 10 ns clock, which the shift constraints
# time.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Time the scan hops at the shift clock
# A chain's hops between the north and south bands, and from slice to
# slice, run the length of the spine. A scan input, a slice's scan_in or a
# chain's lockup latch takes its bit only with scan_en at 1, in shift at
# 10 ns, so layout gives these paths 11 core periods for setup and keeps
# their hold check. The scan flops exist only after the swap.
set scan_inputs [concat [get_pins -quiet -hierarchical */SI] \
  [get_pins -quiet -hierarchical */scan_in*] [get_pins -quiet scan_lockup_*/D]]
if {[llength $scan_inputs]} {
  set_multicycle_path -setup 11 -to $scan_inputs
  set_multicycle_path -hold 10 -to $scan_inputs
}
