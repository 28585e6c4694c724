# Clock arrival report of the top

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Measure without derates, as the tree builder does
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Read the slice's own insertion delay from its view
set view [open $::env(SLICE_BUILD)/dtc_slice_$corner.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)} $text -> slice_insertion]} {
  error "clock report: no max_clock_tree_path in the slice view at $corner"
}

# Sort the clock pins of clk and pclk into groups
set groups {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set inst [get_property $pin instance]
  set cell [get_name [get_property $inst liberty_cell]]
  set arrival [get_property $pin arrival_max_rise]
  if {$cell eq "dtc_slice"} {
    set name [get_full_name $inst]
    dict lappend groups "$clock slice pin $name" $arrival
    dict lappend groups "$clock slice registers (pin + $slice_insertion)" [expr {$arrival + $slice_insertion}]
  } elseif {[string match ICG* $cell]} {
    dict lappend groups "$clock spine clock gates" $arrival
  } else {
    dict lappend groups "$clock spine registers" $arrival
  }
}
if {![dict exists $groups "clk spine registers"] || ![dict exists $groups "clk slice registers (pin + $slice_insertion)"]} {
  error "clock report: no spine or slice registers on clk"
}

# Write one line a group
set lines [list "corner $corner, latency in ps, no derates" \
  [format "%-48s %6s %8s %8s %8s" group pins min mean max]]
dict for {group values} $groups {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  lappend lines [format "%-48s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Compare the mean arrival of slice and spine registers
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}
set spine [dict get $groups "clk spine registers"]
set slice [dict get $groups "clk slice registers (pin + $slice_insertion)"]
lappend lines [format "clk mean arrival, slice registers less spine registers: %.1f ps" [expr {[mean $slice] - [mean $spine]}]]
lappend lines [format "clk skew over spine and slice registers: %.1f ps" \
  [expr {max([tcl::mathfunc::max {*}$spine], [tcl::mathfunc::max {*}$slice]) - min([tcl::mathfunc::min {*}$spine], [tcl::mathfunc::min {*}$slice])}]]

# Walk the scan enable's buffer tree from its port
set block [ord::get_db_block]
set level 0
set buffers 0
set sinks {}
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr level
}
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
set delays {}
foreach sink $sinks {
  set pin [get_pins -quiet $sink]
  if {[llength $pin]} {
    lappend delays [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
  }
}
if {[llength $delays] == 0} {
  error "clock report: scan_en reaches no pin"
}
lappend lines [format "scan_en tree: %d buffers in %d levels, %d pins, at most %d loads a net, %.1f to %.1f ps from the port" \
  $buffers [expr {$level - 1}] [llength $sinks] $widest [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]

set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
