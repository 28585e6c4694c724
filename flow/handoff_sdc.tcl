# Mode constraints on the hand-off's netlist and parasitics

source flow/setup.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)
set mode $::env(HANDOFF_MODE)

# Check that the SPEF annotates the driven nets
# The netlist and the SPEF come from different sessions, so a net named
# differently in the two would lose its wires without an error. A few
# drivers without a load, such as tie cells, have no wires to annotate.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  error "handoff_sdc: unread output from report_parasitic_annotation"
}
puts "handoff_sdc: $unannotated unannotated and $partial partly annotated drivers"
if {$unannotated > $::env(HANDOFF_UNANNOTATED_MAX) || $partial > $::env(HANDOFF_UNANNOTATED_MAX)} {
  error "handoff_sdc: the SPEF leaves more than $::env(HANDOFF_UNANNOTATED_MAX) drivers unannotated"
}

# Read the mode's constraints on the built trees
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find on the propagated trees and name as a reference pin.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Check that every port has a budget
if {![check_setup -verbose -no_input_delay -no_output_delay]} {
  error "handoff_sdc: $::env(HANDOFF_SDC) leaves ports without a budget"
}

# Record the worst slack, which the rewritten constraints must repeat
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "handoff_sdc: %s setup %.1f ps, hold %.1f ps" $mode $setup $hold]
set handle [open $::env(HANDOFF_SLACK) w]
puts $handle [format "%s setup %.1f hold %.1f" $mode $setup $hold]
close $handle

# Write the constraints as this session holds them
if {[info exists ::env(HANDOFF_WRITE)]} {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_WRITE)
  puts "handoff_sdc: $::env(HANDOFF_WRITE)"
}
