# Global placement

source flow/setup.tcl
open_design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Limit routing to the level's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Work out the spine's places from the slices: the bands, each row, and the
# spans between row centres (lower, middle, upper)
proc spine_places {} {
  global block dbu
  set west {}
  set east {}
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend west [$box xMax]
    } else {
      lappend east [$box xMin]
    }
    lappend bottoms [$box yMin]
    set height [$box getDY]
  }
  set spine_west [expr {[tcl::mathfunc::max {*}$west] / $dbu}]
  set spine_east [expr {[tcl::mathfunc::min {*}$east] / $dbu}]
  set height [expr {$height / $dbu}]
  set core [$block getCoreArea]
  set bottoms [lsort -unique -integer $bottoms]
  set places [dict create \
    south [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
      [expr {[$core xMax] / $dbu}] [expr {[lindex $bottoms 0] / $dbu}]] \
    north [list $spine_west [expr {[lindex $bottoms end] / $dbu + $height}] \
      $spine_east [expr {[$core yMax] / $dbu}]]]
  set row 0
  foreach bottom $bottoms {
    set bottom [expr {$bottom / $dbu}]
    dict set places row$row [list $spine_west $bottom $spine_east [expr {$bottom + $height}]]
    set centre($row) [expr {$bottom + $height / 2}]
    incr row
  }
  foreach {name first} {lower 0 middle 1 upper 2} {
    dict set places $name [list $spine_west $centre($first) $spine_east $centre([expr {$first + 1}])]
  }
  return $places
}

# Start the spine's register stages at their places
# Each guide's flops are spread over its place in name order; placement then
# goes on from there, so that the pipeline keeps the geometry of the plan.
if {[string trim $::env(SPINE_GUIDES)] ne ""} {
  set places [spine_places]
  set margin 1.0
  foreach {pattern place} $::env(SPINE_GUIDES) {
    lassign [dict get $places $place] x1 y1 x2 y2
    set literal [string map {[ \\[ ] \\]} $pattern]
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match SDFH* [[$inst getMaster] getName]] && [string match $literal $name]} {
        lappend members [list $name $inst]
      }
    }
    if {![llength $members]} {
      error "global_place: guide $pattern matches no register"
    }
    set width [expr {$x2 - $x1 - 2 * $margin}]
    set depth [expr {$y2 - $y1 - 2 * $margin}]
    set columns [expr {max(1, int(ceil(sqrt([llength $members] * $width / $depth))))}]
    set lines [expr {int(ceil(double([llength $members]) / $columns))}]
    set index 0
    foreach entry [lsort -dictionary -index 0 $members] {
      set x [expr {$x1 + $margin + ($index % $columns + 0.5) * $width / $columns}]
      set y [expr {$y1 + $margin + ($index / $columns + 0.5) * $depth / $lines}]
      set inst [lindex $entry 1]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr index
    }
    puts "global_place: [llength $members] registers of $pattern start in $place"
  }
  global_placement -incremental -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
}

save_stage 3_1_gplace
