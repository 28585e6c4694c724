# Clock tree record of one database at one corner

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_clock.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure without derates, as the tree builder does
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Write the tree's cells with their places, and its sinks with their nets
set tree [clock_tree {clk pclk}]
set lines [list "# clock tree of $::env(INPUT_DB), corner $corner, written by flow/eco_clock_report.tcl"]
dict for {name inst} [dict get $tree cells] {
  set location [$inst getLocation]
  lappend lines [format "cell %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient]]
}
dict for {pin net} [dict get $tree sinks] {
  lappend lines "sink $pin [$net getName]"
}
dict for {name net} [dict get $tree nets] {
  lappend lines "net $name"
}

# Write the arrival at the sinks of each clock, and the timer's skew
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "clock report: no register pins on $clock"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  lappend lines [format "latency %s %d %.1f %.1f %.1f" $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  with_output_to_variable text {report_clock_skew -clock $clock -digits 1}
  if {![regexp {([-\d.]+)\s+setup skew} $text -> skew]} {
    error "clock report: no skew for $clock in:\n$text"
  }
  lappend lines "skew $clock $skew"
}

set handle [open $::env(CLOCK_RECORD) w]
puts $handle [join $lines \n]
close $handle
puts [format "clock report: %d cells, %d sinks, %d nets" \
  [dict size [dict get $tree cells]] [dict size [dict get $tree sinks]] [dict size [dict get $tree nets]]]
puts [join [lsearch -all -inline -regexp $lines {^(latency|skew)}] \n]
