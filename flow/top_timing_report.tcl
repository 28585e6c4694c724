# Top timing at one corner

set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Read the corner's extraction, else estimate from the placement
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Report slack, the worst paths and the scan enable's part
set report $::env(TIMING_REPORT)
set handle [open $report w]
puts $handle "corner $corner, wires $wires"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ns" [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}]]
puts $handle [format "hold WNS %.1f ps, TNS %.1f ns" [worst_slack -min] [expr {[total_negative_slack -min] / 1000.0}]]

# Report the worst setup path of each port group, in and out
foreach group {l2_rreq l2_wr l2_rdata dt_req dt_rsp apb} {
  foreach direction {input output} {
    set ports [get_ports -quiet "${group}_*" -filter "direction == $direction"]
    if {![llength $ports]} {
      continue
    }
    if {$direction eq "input"} {
      set path [find_timing_paths -from $ports -path_delay max]
    } else {
      set path [find_timing_paths -to $ports -path_delay max]
    }
    puts $handle [format "port %-9s %-6s setup slack %8.1f ps" $group $direction [get_property $path slack]]
  }
}
close $handle
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_failing_paths -format tsv -max_count 2000 -file [file rootname $report].tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep -E -A5 "^corner|^setup|^hold|^port|group" $report]
