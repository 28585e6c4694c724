# Finish: fill, antennas, checks and the final database

source flow/corners.tcl
open_routed
set block [ord::get_db_block]

# Fill every gap in the rows, decaps first
# The decaps hold their metal on M1 only, where the routes have no wires, so
# they go in after routing as the platform's own flow puts them. Each gap
# takes the threshold voltage of its neighbours, so every flavour is given.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement

# Connect the supplies of the new cells
global_connect

# Check antennas
# The kit's LEF has no antenna rules, so the check can find nothing and the
# antennas stay unjudged; the checker's note on it (ANT-9700) is let pass.
set antennas [check_antennas -report_file $build/6_final_antenna.rpt]
puts "finish: check_antennas found $antennas nets over the rules, which the kit's LEF does not give"
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $build/6_final_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# Fail on an unplaced cell or an open signal pin
set unplaced 0
set open 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    puts "finish: [$inst getName] is not placed"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      incr open
      puts "finish: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
if {$unplaced || $open} {
  error "finish: $unplaced cells unplaced and $open inputs open"
}
puts "finish: every cell placed and every input connected"

# Fail on routes that the checker flags
drt::check_drc -output_file $build/6_final_drc.rpt
set handle [open $build/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "finish: $violations routing violations"
if {$violations} {
  error "finish: $violations routing violations in $build/6_final_drc.rpt"
}

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v

# Time and measure the tree at both corners on the extracted routes
extract_corners $build/6_final.spef
report_corners "final"
foreach corner {slow fast} {
  puts "finish: clock tree at the $corner corner"
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build/6_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.txt
