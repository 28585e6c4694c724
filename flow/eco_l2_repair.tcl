# L2 port repair after the pin move

source flow/corners.tcl
source flow/eco_clock.tcl
open_routed
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

set stage $::env(ECO_STAGE)

# Time the input's routes on its extraction at both corners
set spef [file rootname $::env(INPUT_DB)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef
lassign [report_corners "before $stage"] setup hold_slow hold_fast

# Pass a database that meets both corners on as it is
if {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0} {
  puts "eco repair: both corners meet, so $stage is its input"
  file copy -force $spef $build/$stage.spef
  if {[info exists ::env(ECO_NETS_IN)]} {
    file copy -force $::env(ECO_NETS_IN) $build/${stage}_nets.txt
  } else {
    close [open $build/${stage}_nets.txt w]
  }
  # Date the copies now: they keep their sources' times, which make would
  # take for a stage that never ran
  foreach copy [list $build/$stage.spef $build/${stage}_nets.txt] {
    file mtime $copy [clock seconds]
  }
  save_stage $stage
  return
}

# Hold the clock trees, their nets and every register as they are
# The repair may size, buffer and copy logic, but a change to a clock cell,
# a clock net or a sink would move the tree's arrivals.
set tree [clock_tree {clk pclk}]
set held_objects {}
dict for {name inst} [dict get $tree cells] {
  lappend held_objects $inst
}
dict for {name net} [dict get $tree nets] {
  lappend held_objects $net
}
dict for {pin net} [dict get $tree sinks] {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco repair: no cell for the sink $pin"
  }
  lappend held_objects $inst
}
foreach object $held_objects {
  $object setDoNotTouch 1
}
puts [format "eco repair: %d tree cells, %d tree nets and the cells of %d sinks held" \
  [dict size [dict get $tree cells]] [dict size [dict get $tree nets]] [dict size [dict get $tree sinks]]]

# Find the ECO's nets: those of the moved pins and port buffers, and those
# that an earlier round changed
set eco_nets [dict create]
if {[info exists ::env(ECO_NETS_IN)]} {
  set handle [open $::env(ECO_NETS_IN)]
  foreach name [split [string trim [read $handle]] \n] {
    dict set eco_nets $name 1
  }
  close $handle
}
foreach bterm [$block getBTerms] {
  if {[string match l2_* [$bterm getName]]} {
    dict set eco_nets [[$bterm getNet] getName] 1
  }
}
set handle [open $build/l2_moves.txt]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "eco repair: no port buffer [lindex $line 0]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
close $handle

# Note every cell, its size and where it stands
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
global_route -start_incremental

# Repair slew and load on the ECO's nets alone
# On the routed top, repair_design also buffers every net that runs into or
# over the slices against crosstalk, which no limit asks for, so every other
# net is held while it runs.
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend others $net
  }
}
repair_design
foreach net $others {
  $net setDoNotTouch 0
}

# Repair setup at the slow corner, hold at both, and setup once more behind
# the hold buffers
# No cell moves, no register is copied and no cone of logic is rebuilt, so
# the tree and the flops stay and the logic differs from the base's only in
# buffers and sizes. Setup is bounded as at the base's repair, since the
# scan enable's paths into pclk cannot be met by any repair. The repair
# estimates the nets that it changes, and their routes come out slower, so
# it aims a margin past zero for setup. Hold is padded only where it misses,
# since padding every end under the margin took more cells than the ECO may
# change.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 4 \
  -skip_cell_moves -skip_remap -copy_registers off
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only \
  -skip_cell_moves -skip_remap -copy_registers off
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 4 \
  -skip_buffer_removal -skip_cell_moves -skip_remap -copy_registers off

# Legalize the new and resized cells alone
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
  if {[dict exists [dict get $tree nets] $name]} {
    error "eco repair: the clock net $name was touched"
  }
  dict set eco_nets $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "eco repair: %d cells added, %d nets to route again" \
  [expr {[llength [$block getInsts]] - [dict size $places]}] [dict size $touched]]

# Route the changed nets around the clock trees' wires
set held [hold_wires [dict values [dict get $tree nets]]]
detailed_route -output_drc $build/${stage}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
release_wires $held

# Write the ECO's nets for the next round
set handle [open $build/${stage}_nets.txt w]
foreach name [lsort [dict keys $eco_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# Release the held objects and save before extraction, which drops the
# router's patches
foreach object $held_objects {
  $object setDoNotTouch 0
}
save_stage $stage
extract_corners $build/$stage.spef
report_corners "after $stage"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.txt
