# Detailed route

set ::clock_tree_built 1
source flow/setup.tcl
open_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route
# Antennas are not checked: the kit's LEF has no antenna rules.
set drc_report $build/5_2_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Route again from the wires while the first call leaves violations
# The router stops once its count no longer falls, and a further call starts from its wires
# with fresh search costs.
set handle [open $drc_report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
  puts "detail_route: $violations violations left, routing again from the wires"
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
save_stage 5_2_route
