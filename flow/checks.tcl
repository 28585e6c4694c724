# Stage checks

# Return the number of scan flops whose scan input is still open
proc open_scan_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Fail on constraints that leave anything untimed
# Between the scan swap and stitching every scan input is open, so that the
# endpoints are checked on the netlist before the swap and again once the
# chains are stitched.
proc check_constraints {} {
  set checks {-no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
  set open [open_scan_inputs]
  if {$open} {
    puts "constraint check: $open scan inputs open until stitching, endpoints not checked"
  } else {
    lappend checks -unconstrained_endpoints
  }
  if {![check_setup -verbose {*}$checks]} {
    error "constraint check: $::env(FLOW_SDC) leaves the gaps listed above"
  }
  puts "constraint check: [join [lmap check $checks {string range $check 1 end}] {, }] clean in $::env(FLOW_SDC)"
}

# Fail on a supply pin that is open or on the wrong net
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "supply check: $fault"
    }
    error "supply check: [llength $faults] of $count supply pins are open or on the wrong net"
  }
  puts "supply check: all $count supply pins connected"
}

# Return the tracks of a layer across its preferred direction, as an array
proc track_set {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set tracks {}
  foreach line $lines {
    dict set tracks $line 1
  }
  return $tracks
}

# Fail on a macro that is loose, leaves the core, overlaps another, stands in
# an orientation that its LEF forbids, or has a pin off its layer's tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Check placement, outline and orientation
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults [format "%s (%.3f %.3f) (%.3f %.3f) leaves the core" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set orient [$inst getOrient]
    set needs [dict get {R0 {} MY {Y} MX {X} R180 {X Y} R90 {R90} R270 {R90} MXR90 {R90} MYR90 {R90}} $orient]
    foreach symmetry $needs {
      if {![$master getSymmetry$symmetry]} {
        lappend faults "$name stands $orient, which [$master getName] does not allow"
      }
    }
  }

  # Check overlaps between macros
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set a [$first getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [lindex $macros $j]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  # Check that every signal pin lies on a track of its layer
  foreach inst $macros {
    set off 0
    set example ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        set shape [lindex [$mpin getGeometry] 0]
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set lname [$layer getName]
        if {![info exists tracks($lname)]} {
          set tracks($lname) [track_set $layer]
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {![dict exists $tracks($lname) $centre]} {
          incr off
          if {$example eq ""} {
            set example [format "%s on %s at %.3f um" [$mterm getName] $lname [expr {$centre / double($dbu)}]]
          }
        }
      }
    }
    if {$off} {
      lappend faults "[$inst getName] has $off pins off the tracks, first $example"
    }
  }

  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "macro check: $fault"
    }
    error "macro check: [llength $macros] macros checked, [llength $faults] fault lines above"
  }
  puts "macro check: [llength $macros] macros fixed, inside the core, apart and on track"
}
