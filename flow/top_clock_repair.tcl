# Top repair after the clock trees

set ::clock_tree_built 1
source flow/setup.tcl
source flow/top_room.tcl
open_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "clock repair: before repair"
report_wns
report_tns
report_worst_slack -min

# Repair setup, then hold
# Setup repair is bounded, since the scan enable's paths into pclk (the flow
# constraints' clk to pclk limit) cannot be met by any repair. Hold repair
# pads only the ends that miss its margin: padding every end near it took
# about 9,600 more buffers over the stages.
repair_timing -setup -repair_tns 50 -max_passes 4

# Pad hold with delay cells where setup has room, then with buffers
# Port inputs toggle in every cycle, idle too, and their hold delay took a
# third of the idle power as BUFx2 chains. A delay cell gives the same delay
# for about half the energy, but in coarser steps, so it is used only where
# setup keeps HOLD_CELL_SETUP_MARGIN. Buffers pad the rest.
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_CELL_SETUP_MARGIN) -hold_missed_only
set_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# Legalize
clear_room
detailed_placement
check_placement
check_room
estimate_parasitics -placement
puts "clock repair: after repair"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/4_cts_hold.txt
report_failing_paths -format tsv -max_count 500 -file $build/4_cts_failing.tsv
save_stage 4_cts
