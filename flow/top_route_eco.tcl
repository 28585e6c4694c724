# Top timing repair on the routed database

source flow/corners.tcl
source flow/top_room.tcl
open_routed
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# Time the routes on extracted wires at both corners
extract_corners $build/5_3_eco_before.spef
report_corners "routed"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build/5_3_eco_paths_before.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/5_3_eco_hold_before.txt

# Note every cell, its size and where it stands
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair setup at the slow corner, hold at both, then setup once more
# The repair reads the extracted wires, and estimates only the nets it
# changes. Setup repair is bounded, since the scan enable's paths into pclk
# (the flow constraints' clk to pclk limit) cannot be met by any repair.
# Hold buffers can take setup slack on paths from the ports, so setup is
# repaired once more behind them, keeping every buffer. Here every end under
# the margin is padded, not only those under zero, since this is the last
# repair before sign-off.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 4
# Pad hold with delay cells where setup has room, then with buffers
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_CELL_SETUP_MARGIN)
set_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -repair_tns 100 -max_passes 4 -skip_buffer_removal

# Legalize the new and resized cells alone
clear_room
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
check_room

# Remove buffers that the repair left without a load
# A repair that rebuffers a port can leave the port's old net, still named
# after the port, on a buffer that drives nothing, and the netlist writer
# then renames it. The nets into such buffers are routed again.
set touched [dict create]
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match {BUF*} [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    if {$input ne "NULL"} {
      dict set touched [$input getName] $input
    }
    incr unloaded
  }
  if {$unloaded} {
    puts "route eco: $unloaded buffers without a load removed"
  }
}

# Destroy the wires of every net whose pins were added, resized or moved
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
global_route -end_incremental
puts "route eco: [expr {[llength [$block getInsts]] - [dict size $places]}] cells added, [dict size $touched] nets to route again"

# Route the changed nets
detailed_route -output_drc $build/5_3_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Save before extraction, which drops the router's patches
save_stage 5_3_eco
extract_corners $build/5_3_eco.spef
report_corners "repaired"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build/5_3_eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/5_3_eco_hold.txt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $build/5_3_eco_hold_slow.txt
report_failing_paths -format tsv -max_count 500 -file $build/5_3_eco_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_3_eco_electrical.txt
