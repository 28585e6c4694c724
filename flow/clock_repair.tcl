# Repair after the clock tree

# Read the port budgets against the tree's mean arrival
set ::clock_tree_built 1
source flow/setup.tcl
open_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize
detailed_placement
check_placement
report_wns
report_tns
report_worst_slack -min
save_stage 4_cts
