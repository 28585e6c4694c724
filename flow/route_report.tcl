# Routed timing on extracted wires

set ::clock_tree_built 1
source flow/setup.tcl
open_design
set_propagated_clock [all_clocks]

# Extract, and read the extraction back for timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/5_2_route_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/5_2_route_hold.txt
report_failing_paths -format tsv -max_count 500 -file $build/5_2_route_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_2_route_electrical.txt
