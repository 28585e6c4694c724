# Scan stitching by location

source flow/setup.tcl
open_design
set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock net back through gates, buffers and inverters to its port
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[info exists clock_ports($start)]} {
    return $clock_ports($start)
  }
  set clock_ports($start) [trace_clock $net]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the net on a port, making one if the port has none
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the centre of a box in database units
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drop a net that has lost its last load
# Synthesis ties unused scan outputs low; such tie cells go with the net. A
# net still driven by a block's scan output stays, for the chain to take up.
proc drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Move an instance pin or a port onto a chain net
proc move_to {term net} {
  set old [$term getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $term disconnect
    drop_unloaded $old
  }
  $term connect $net
}

# Return the die edge nearest a port: west, east, south or north
proc port_edge {name} {
  global block
  lassign [box_centre [[$block findBTerm $name] getBBox]] x y
  set die [$block getDieArea]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

# Gather the scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# Order a half band along its length in windows, keeping each window's flops
# of one clock net together
# Neighbours in a chain then mostly share a clock gate and a leaf buffer, so
# the shift path from one to the next sees little skew and needs no hold
# buffer. Ordered by place alone, three in four shift paths took one.
proc window_order {entries along direction} {
  set window [expr {$::env(SCAN_WINDOW) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set windows [dict create]
  foreach entry $entries {
    dict lappend windows [expr {[lindex $entry $along] / $window}] $entry
  }
  set order {}
  foreach key [lsort -integer $direction [dict keys $windows]] {
    foreach entry [lsort -dictionary -index 3 [lsort -integer $direction -index $along [dict get $windows $key]]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Order each clock's flops into its chains
# The flops are cut into bands of equal count, side by side along the edge
# that holds the scan ports. Each band runs out from that edge on one half
# and back on the other, so that both its ends lie near the ports, and never
# ends on a synchronizer's first stage.
set chains {}
set next 0
foreach {port count} $::env(SCAN_DOMAINS) {
  if {![dict exists $flops $port]} {
    error "scan_stitch: no flops on clock $port"
  }
  set edge [port_edge scan_in\[$next\]]
  set across [expr {$edge in {west east} ? 2 : 1}]
  set along [expr {$edge in {west east} ? 1 : 2}]
  set outward [expr {$edge in {west south} ? "-increasing" : "-decreasing"}]
  set inward [expr {$edge in {west south} ? "-decreasing" : "-increasing"}]
  set members [lsort -integer -index $across [dict get $flops $port]]
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set entries [lrange $members $first $last]
    set half [expr {[llength $entries] / 2}]
    set order [concat [window_order [lrange $entries 0 $half-1] $along $outward] \
      [window_order [lrange $entries $half end] $along $inward]]
    set end [llength $order]
    while {$end > 0} {
      set name [[lindex $order $end-1] getName]
      set synchronizer 0
      foreach pattern $::env(SYNC_FIRST_STAGE) {
        if {[string match $pattern $name]} {
          set synchronizer 1
        }
      }
      if {!$synchronizer} {
        break
      }
      incr end -1
    }
    if {$end == 0} {
      error "scan_stitch: chain $next holds only synchronizer first stages"
    }
    if {$end < [llength $order]} {
      set order [concat [lrange $order 0 $end-2] [lrange $order $end end] [list [lindex $order $end-1]]]
    }
    dict set chains $next [list $port $order]
    incr next
  }
  dict unset flops $port
}
if {[dict size $flops]} {
  error "scan_stitch: flops on clocks [dict keys $flops] have no chain"
}

# Order the hardened blocks along the spine
# The chain climbs the west column and comes down the east one, so that it
# ends beside the ports it started from.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] findMTerm scan_in\[0\]] ne "NULL"} {
    lassign [box_centre [$inst getBBox]] x y
    if {$x < $middle} {
      lappend west [list $inst $y]
    } else {
      lappend east [list $inst $y]
    }
  }
}
set blocks [concat \
  [lmap entry [lsort -integer -increasing -index 1 $west] {lindex $entry 0}] \
  [lmap entry [lsort -integer -decreasing -index 1 $east] {lindex $entry 0}]]

# Stitch each chain: port, flops, lockup latch, the blocks in order, tail flop
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set report [open $build/scan_chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast\tblocks"
dict for {chain entry} $chains {
  lassign $entry port order
  set through_blocks [expr {$port eq $::env(SCAN_BLOCK_CLOCK) && [llength $blocks]}]

  # Keep back the flop nearest the scan output as the chain's tail
  # A chain that passes the blocks leaves the last block's lockup latch half a
  # cycle before the next edge; a flop beside the port takes the bit there,
  # so that the port sees a whole-cycle launch like any other output.
  set tail ""
  if {$through_blocks} {
    lassign [box_centre [[$block findBTerm scan_out\[$chain\]] getBBox]] out_x out_y
    set nearest {}
    foreach inst $order {
      set name [$inst getName]
      if {[lsearch -exact [lmap pattern $::env(SYNC_FIRST_STAGE) {string match $pattern $name}] 1] >= 0} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend nearest [list $inst [expr {abs($x - $out_x) + abs($y - $out_y)}]]
    }
    set tail [lindex [lsort -integer -index 1 $nearest] 0 0]
    set order [lsearch -all -inline -not -exact $order $tail]
  }

  set net [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$inst getName]]
      [$inst findITerm QN] connect $net
    }
  }

  # Hold the chain's last bit through the low clock phase
  # The latch stands at the next segment's entry (a block's scan input, or
  # the scan output port), because it passes its bit on half a cycle after
  # the last flop hands it over with a whole cycle.
  set last [lindex $order end]
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  if {$through_blocks} {
    set entry [[[lindex $blocks 0] findITerm scan_in\[$chain\]] getBBox]
  } else {
    set entry [[$block findBTerm scan_out\[$chain\]] getBBox]
  }
  lassign [box_centre $entry] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  set net [odb::dbNet_create $block scan_chain_$chain]
  [$lockup findITerm Q] connect $net

  # Pass through the blocks' own chain of the same number
  set passed {}
  if {$port eq $::env(SCAN_BLOCK_CLOCK)} {
    foreach inst $blocks {
      move_to [$inst findITerm scan_in\[$chain\]] $net
      set out [$inst findITerm scan_out\[$chain\]]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]_$chain]
        $out connect $net
      }
      lappend passed [$inst getName]
    }
  }

  # End on the tail flop, if any, then drive the scan output port
  if {$tail ne ""} {
    move_to [$tail findITerm SI] $net
    set net [[$tail findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$tail getName]]
      [$tail findITerm QN] connect $net
    }
    set last $tail
  }
  move_to [$block findBTerm scan_out\[$chain\]] $net

  set length [expr {[llength $order] + ($tail ne "")}]
  puts $report [join [list $chain $port $length [[lindex $order 0] getName] [$last getName] [join $passed ,]] \t]
  puts "scan_stitch: chain $chain on $port, $length flops, [llength $passed] blocks"
}
close $report

global_connect
check_constraints
save_stage 3_2_stitch
