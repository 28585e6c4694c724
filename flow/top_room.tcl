# North band room

# Return the room's box in database units: the north band's east third
proc room_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {round($::env(NORTH_BAND) * [$block getDbUnitsPerMicron])}]
  set west [expr {int(ceil([$die xMin] + ([$die xMax] - [$die xMin]) * 2.0 / 3.0))}]
  return [list $west [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
}

# Return the cells with logic that reach into the room
proc room_cells {} {
  lassign [room_box] west south east north
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $south && [$box yMin] < $north} {
      lappend cells $inst
    }
  }
  return $cells
}

# Move repair cells out of the room ahead of legalization
# The room's blockage is soft, since the band's taps stand under it, so that
# repair and legalization may put cells there. Each is moved to the room's west
# edge at its own row, and the next legalization settles it there.
proc clear_room {} {
  lassign [room_box] west
  set moved 0
  foreach inst [room_cells] {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$west - $width}] $y
    puts "room: moved [$inst getName] ([[$inst getMaster] getName]) from x [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] um to the room's west edge"
    incr moved
  }
  puts "room: $moved cells moved out of the north band's east third"
}

# Fail on any cell with logic left in the room
proc check_room {} {
  set cells [room_cells]
  foreach inst [lrange $cells 0 19] {
    puts "room: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
  }
  if {[llength $cells] > 0} {
    error "room: [llength $cells] cells with logic in the north band's east third"
  }
}
