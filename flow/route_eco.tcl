# Routed timing repair at both corners

source flow/corners.tcl
open_routed
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# Time the routed database on extracted wires
extract_corners $build/5_3_eco_before.spef
set before [report_corners "routed"]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/5_3_eco_hold_before.txt

# Note every cell and where it stands
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair hold on the global routes, keeping setup
# Hold is repaired at the fast corner and setup kept at the slow one, with
# the stage's hold margin at each. The SRAM's own 50 ps of hold is in its view.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
repair_timing -setup
detailed_placement
check_placement
global_route -end_incremental

# Destroy the wires of every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [expr {[llength [$block getInsts]] - [dict size $places]}] cells added, [dict size $touched] nets to route again"

# Route the nets again
detailed_route -output_drc $build/5_3_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Time the repaired database on extracted wires
save_stage 5_3_eco
extract_corners $build/5_3_eco.spef
set after [report_corners "repaired"]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build/5_3_eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/5_3_eco_hold.txt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $build/5_3_eco_hold_slow.txt
