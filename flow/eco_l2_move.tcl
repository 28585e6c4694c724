# L2 pin move on the base's final database

source flow/corners.tcl
source flow/eco_clock.tcl
open_routed
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree [clock_tree {clk pclk}]

# Take out the fill and decaps
# The finish fills the rows again; until then the moved buffers find room.
remove_fillers

# Note every cell, its size and where it stands
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Move the pins
global_route -start_incremental
set handle [open $build/l2_pins.tcl]
set pin_lines [split [read $handle] \n]
close $handle
set touched [dict create]
set pins 0
foreach line $pin_lines {
  if {![regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco move: no pin $name"
  }
  eval $line
  dict set touched [[$bterm getNet] getName] [$bterm getNet]
  incr pins
}
puts "eco move: $pins pins placed"

# Drop each port buffer under its new pin, in its new size
set db [ord::get_db]
set handle [open $build/l2_moves.txt]
set moves 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master new_master old_x old_y new_x new_y pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco move: no cell $name of $master"
  }
  if {$new_master ne $master} {
    set cell [$db findMaster $new_master]
    if {$cell eq "NULL" || ![$inst swapMaster $cell]} {
      error "eco move: $name cannot take $new_master"
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
  incr moves
}
close $handle
puts "eco move: $moves port buffers moved"

# Take out the buffers between the port buffers and the port's logic
# remove_buffers without names would strip every buffer, the clock trees'
# too, so an empty list skips it.
set handle [open $build/l2_removals.txt]
set removals {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco move: no buffer $name of $master"
  }
  lappend removals $name
}
close $handle
if {[llength $removals]} {
  remove_buffers {*}$removals
}
foreach name $removals {
  if {[$block findInst $name] ne "NULL"} {
    error "eco move: the buffer $name is still there"
  }
}
puts "eco move: [llength $removals] buffers taken out"

# Legalize the moved buffers alone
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

# Destroy the wires of the moved pins' nets and of every moved cell's nets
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
  if {[dict exists [dict get $tree nets] $name]} {
    error "eco move: the clock net $name was touched"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco move: [dict size $touched] nets to route again"

# Route the changed nets around the clock trees' wires
set held [hold_wires [dict values [dict get $tree nets]]]
detailed_route -output_drc $build/5_4_l2_move_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
release_wires $held

# Save before extraction, which drops the router's patches
save_stage 5_4_l2_move
extract_corners $build/5_4_l2_move.spef
report_corners "moved"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build/5_4_l2_move_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/5_4_l2_move_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_4_l2_move_electrical.txt
