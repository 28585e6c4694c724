# Placement reports: timing, electrical, cells and congestion

source flow/setup.tcl
open_design
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Report timing and the worst paths
report_tns
report_wns
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/3_place_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/3_place_hold.txt
report_failing_paths -format tsv -max_count 500 -file $build/3_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.txt

# Count cells by threshold voltage; taps and macros aside
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set report [open $build/3_place_cells.txt w]
puts $report "cells $total"
dict for {vt count} $counts {
  puts $report [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
puts "place_report: $total cells, SLVT [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]%"

# Route globally for congestion; the saved database keeps no routes
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $build/3_place_congestion.rpt
