# L2 port margin on sign-off's extraction

set run $::env(L2_RUN)
set margin $::env(L2_MARGIN_PS)
set platform $::env(L2_PLATFORM)
set slice_lib $::env(L2_SLICE_LIB)
set report $::env(L2_REPORT)

proc fail {text} {
  puts "FAIL l2 margin: $text"
  exit 1
}

# Find the run's netlist, parasitics and effective constraints
set netlist $run/layout/final.v
set spef $run/parasitics/SS.spef
set sdc $run/timing/func/SS/effective.sdc
foreach file [list $netlist $spef $sdc $slice_lib] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Read the slow corner as sign-off reads it
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $slice_lib
read_liberty $libs/fakeram_256x128.lib
read_verilog $netlist
link_design dtc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "l2 margin: read $spef"

# Read the constraints that sign-off wrote
# They are in ns, with the reference register of each port already chosen.
set_cmd_units -time ns
source $sdc
set_cmd_units -time ps

# Time each group's inputs and outputs at SS
set out [open $report w]
set worst ""
set failed 0
foreach group {l2_rreq l2_rdata l2_wr} {
  foreach direction {input output} {
    set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
    if {![llength $ports]} {
      fail "no $direction ports in $group"
    }
    if {$direction eq "input"} {
      set path [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
      set path [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {![llength $path]} {
      fail "no timed path through the $direction ports of $group"
    }
    set slack_ps [format %.1f [get_property $path slack]]
    set line [format "%-9s %-6s setup at SS %7s ps  %s -> %s" $group $direction $slack_ps \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "l2 margin: $line"
    puts $out $line
    if {$slack_ps < $margin} {
      set failed 1
    }
    if {$worst eq "" || $slack_ps < $worst} {
      set worst $slack_ps
    }
  }
}

# Print the worst input path in full
report_checks -from [get_ports -filter "direction == input" l2_*] -path_delay max -digits 1 > [file rootname $report]_path.txt
close $out

if {$failed} {
  fail "worst $worst ps on the L2 port at SS (at least $margin)"
}
puts "PASS l2 margin: worst $worst ps on the L2 port at SS (at least $margin)"
