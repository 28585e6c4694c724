# Top global route

set ::clock_tree_built 1
source flow/setup.tcl
source flow/top_room.tcl
open_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route and write the congestion report
# Overflow stops the stage, so that detailed routing starts only from a
# route without it; the report then shows where the route failed.
global_route -congestion_report_file $build/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
puts "global route: before repair"
report_wns
report_tns
report_worst_slack -min

# Repair on the routes, then route the nets that changed
# Setup and hold repair are bounded as after the tree. Setup repair adds no
# buffers here: one miss at the L2 port's clock gate enable once had it
# rebuffer the whole top (8,444 buffers, trial top_t9).
global_route -start_incremental
repair_timing -setup -repair_tns 50 -max_passes 4 -skip_buffering
# Pad hold with delay cells where setup has room, then with buffers
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_CELL_SETUP_MARGIN) -hold_missed_only
set_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
clear_room
detailed_placement
check_placement
check_room
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion.rpt
write_guides $build/5_1_grt.guide

# Time on the global routes
estimate_parasitics -global_routing
puts "global route: after repair"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/5_1_grt_hold.txt
report_failing_paths -format tsv -max_count 500 -file $build/5_1_grt_failing.tsv
save_stage 5_1_grt
