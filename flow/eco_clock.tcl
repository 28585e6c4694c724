# Clock tree walk

# Return {cells {name inst ...} nets {name net ...} sinks {inst/pin net ...}}
# for the trees of the given clock ports
# Buffers, inverters and clock gates on a clock net belong to the tree and
# are followed through; every other input on a clock net is a sink.
proc clock_tree {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [dict create]
  set sinks [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock tree: no net on port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV|ICG)} [$master getName]]} {
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $net
      }
    }
  }
  return [dict create cells $cells nets $nets sinks $sinks]
}

# Turn the wires of the given nets into special wires of the same shapes,
# and return {net wire ...} with each net's own wire, kept apart
# The detailed router moves wires of nets that it does not route where they
# stand near its work, the clock trunks among them, but routes around
# special wires. release_wires gives each net its own wire back.
proc hold_wires {nets} {
  set held {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_wires {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}
