# Detailed route

set ::clock_tree_built 1
source flow/setup.tcl
open_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route
# Antennas are not checked: the kit's LEF has no antenna rules.
detailed_route -output_drc $build/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
save_stage 5_2_route
