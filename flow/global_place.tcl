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

  # Add a place along the edge beside each port's pins (dt_req, dt_rsp, l2_rreq, l2_rdata,
  # l2_wr), and the north part of the band above the spine (north_edge)
  # Other cells stay out of a region, so these places take only a strip of the band, and the
  # port's wide registers keep the rest of it.
  set reach 4.0
  set strip 10.0
  lassign [dict get $places north] x1 y1 x2 y2
  dict set places north_edge [list $x1 [expr {$y2 - $strip}] $x2 $y2]
  foreach port {dt_req dt_rsp l2_rreq l2_rdata l2_wr} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
      if {[string match ${port}_* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
        lappend ys [$box yMin]
      }
    }
    if {![llength $xs]} {
      error "global_place: no pins of $port"
    }
    if {[tcl::mathfunc::min {*}$ys] < [$core yMax] / 2} {
      lassign [dict get $places south] x1 y1 x2 y2
      set y2 [expr {$y1 + $strip}]
    } else {
      lassign [dict get $places north] x1 y1 x2 y2
      set y1 [expr {$y2 - $strip}]
    }
    dict set places $port [list [expr {max($x1, [tcl::mathfunc::min {*}$xs] - $reach)}] $y1 \
      [expr {min($x2, [tcl::mathfunc::max {*}$xs] + $reach)}] $y2]
  }
  return $places
}

# Find the registers and clock gates whose names match a pattern
proc spine_registers {pattern} {
  global block
  set literal [string map {[ \\[ ] \\]} $pattern]
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] || [string match ICG* $master]) && [string match $literal $name]} {
      lappend members [list $name $inst]
    }
  }
  if {![llength $members]} {
    error "global_place: pattern $pattern matches no register"
  }
  return [lsort -dictionary -index 0 $members]
}

# Start the spine's register stages at their places
# Each guide's flops are spread over its place in name order; placement then
# goes on from there, so that the pipeline keeps the geometry of the plan.
if {[string trim $::env(SPINE_GUIDES)] ne ""} {
  set places [spine_places]

  # Hold the port registers in their places
  # A guide only sets where placement starts, and timing-driven placement pulls a port's
  # registers towards their far loads, away from the pins. These registers stay in a region.
  # Patterns with the same place share one region, and places that overlap are refused: the
  # legalizer fails on overlapping regions, and global placement then spreads cells far apart.
  set groups [dict create]
  foreach {pattern place} $::env(SPINE_FENCES) {
    lassign [dict get $places $place] x1 y1 x2 y2
    if {![dict exists $groups $place]} {
      dict for {other group} $groups {
        lassign [dict get $places $other] ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
          error "global_place: fence places $place and $other overlap"
        }
      }
      set region [odb::dbRegion_create $block fence_$place]
      odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      dict set groups $place [odb::dbGroup_create $region fence_$place]
    }
    set members [spine_registers $pattern]
    foreach entry $members {
      [dict get $groups $place] addInst [lindex $entry 1]
    }
    puts [format "global_place: %d cells of %s held in %s (%.1f %.1f %.1f %.1f)" \
      [llength $members] $pattern $place $x1 $y1 $x2 $y2]
  }

  set margin 1.0
  foreach {pattern place} $::env(SPINE_GUIDES) {
    lassign [dict get $places $place] x1 y1 x2 y2
    set members {}
    foreach entry [spine_registers $pattern] {
      if {[string match SDFH* [[[lindex $entry 1] getMaster] getName]]} {
        lappend members $entry
      }
    }
    set width [expr {$x2 - $x1 - 2 * $margin}]
    set depth [expr {$y2 - $y1 - 2 * $margin}]
    set columns [expr {max(1, int(ceil(sqrt([llength $members] * $width / $depth))))}]
    set lines [expr {int(ceil(double([llength $members]) / $columns))}]
    set index 0
    foreach entry $members {
      set x [expr {$x1 + $margin + ($index % $columns + 0.5) * $width / $columns}]
      set y [expr {$y1 + $margin + ($index / $columns + 0.5) * $depth / $lines}]
      set inst [lindex $entry 1]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr index
    }
    puts "global_place: [llength $members] registers of $pattern start in $place"
  }
}

# Start the slice's read-data registers at the SRAMs
# Each guide names a register, a range of its bits and a place: the mouth of
# an SRAM's channel (mouth0 to mouth3, west to east, from the SRAM's middle to
# the next one's, above the row) or the low spine edge above the last
# channel (response). Placement goes on from there. The SRAMs block M2 to
# M4, so read data can leave only through the channels; registers far from
# a mouth made the routed wires detour.
set slice_guides [expr {[info exists ::env(SLICE_GUIDES)] ? [string trim $::env(SLICE_GUIDES)] : ""}]
if {$slice_guides ne ""} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  set core [$block getCoreArea]
  set core_east [expr {[$core xMax] / $dbu}]
  set depth $::env(SLICE_GUIDE_DEPTH)
  set places {}
  for {set lane 0} {$lane < [llength $srams]} {incr lane} {
    lassign [lindex $srams $lane] west east top
    set x1 [expr {($west + $east) / 2.0 / $dbu}]
    set x2 $core_east
    if {$lane + 1 < [llength $srams]} {
      lassign [lindex $srams [expr {$lane + 1}]] next_west next_east
      set x2 [expr {($next_west + $next_east) / 2.0 / $dbu}]
    }
    set y1 [expr {$top / $dbu + 1.0}]
    dict set places mouth$lane [list $x1 $y1 $x2 [expr {$y1 + $depth}]]
  }
  set y1 [expr {$top / $dbu + 1.0 + $depth}]
  dict set places response [list [expr {$core_east - $::env(SLICE_RESPONSE_WIDTH)}] $y1 \
    $core_east [expr {$y1 + $::env(SLICE_RESPONSE_DEPTH)}]]
  foreach {register first last place} $slice_guides {
    lassign [dict get $places $place] x1 y1 x2 y2
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {![regexp {^(.*)\[(\d+)\][^\[]*$} $name -> base bit]} {
        continue
      }
      if {[string match [string map {[ \\[ ] \\]} $register] $base] && $bit >= $first && $bit <= $last} {
        lappend members [list $name $inst]
      }
    }
    if {![llength $members]} {
      error "global_place: guide $register $first $last matches no register"
    }
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set columns [expr {max(1, int(ceil(sqrt([llength $members] * $width / $height))))}]
    set lines [expr {int(ceil(double([llength $members]) / $columns))}]
    set index 0
    foreach entry [lsort -dictionary -index 0 $members] {
      set x [expr {$x1 + ($index % $columns + 0.5) * $width / $columns}]
      set y [expr {$y1 + ($index / $columns + 0.5) * $height / $lines}]
      set inst [lindex $entry 1]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr index
    }
    puts "global_place: [llength $members] registers of $register\[$first:$last\] start in $place"
  }
}

# Place
if {[string trim $::env(SPINE_GUIDES)] ne "" || $slice_guides ne ""} {
  global_placement -incremental -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
}

save_stage 3_1_gplace
