# L2 port paths at both corners

source flow/corners.tcl
open_routed
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)

# Find the worst setup and hold path of each group and direction at each corner
set report $::env(PATHS_REPORT)
set lines [list "L2 port paths of $::env(INPUT_DB) under $::env(FLOW_SDC), extracted wires" \
  [format "%-9s %-6s %-6s %-5s %9s  %-40s %s" group dir corner check slack startpoint endpoint]]
set worst {}
foreach group {l2_rreq l2_rdata l2_wr} {
  foreach direction {input output} {
    set ports [get_ports -quiet "${group}_*" -filter "direction == $direction"]
    if {![llength $ports]} {
      error "eco paths: no $direction ports ${group}_*"
    }
    foreach corner {slow fast} {
      foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
          set path [find_timing_paths -from $ports -path_delay $delay -corner $corner]
        } else {
          set path [find_timing_paths -to $ports -path_delay $delay -corner $corner]
        }
        if {![llength $path]} {
          error "eco paths: no $check path for $direction ports ${group}_* at the $corner corner"
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend lines [format "%-9s %-6s %-6s %-5s %9.1f  %-40s %s" $group $direction $corner $check \
          [get_property $path slack] $start $end]
        lappend worst [list $group $direction $corner $delay $ports]
      }
    }
  }
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Append each worst path in full
foreach item $worst {
  lassign $item group direction corner delay ports
  set handle [open $report a]
  puts $handle "\n$group $direction, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
  close $handle
  if {$direction eq "input"} {
    report_checks -from $ports -path_delay $delay -corner $corner -fields {fanout cap slew} -digits 1 >> $report
  } else {
    report_checks -to $ports -path_delay $delay -corner $corner -fields {fanout cap slew} -digits 1 >> $report
  }
}
