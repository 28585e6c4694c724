# Flat timing session

proc require {path what} {
  if {![file readable $path]} {
    error "missing $what: $path"
  }
  return $path
}

proc figure {name value} {
  global figures
  puts $figures "$name $value"
  flush $figures
  puts "flat: $name $value"
}

# Return the worst slack of the paths that the arguments select, or none
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set scope $::env(FLAT_SCOPE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set name ${scope}_${mode}_$corner
file mkdir $out
set figures [open $out/$name.figures w]
set report $out/$name.rpt

# Read the kit's cells and the SRAM at one corner
set libs $::env(FLAT_PLATFORM)/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty [require $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib "Liberty"]
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
    set matches [glob -nocomplain $libs/asap7sc7p5t_${group}${vt}_${corner}_nldm_2*.lib.gz]
    if {![llength $matches]} {
      error "missing Liberty: asap7sc7p5t_${group}${vt}_${corner}"
    }
    read_liberty [require [lindex [lsort $matches] 0] "Liberty"]
  }
}
read_liberty [require $libs/fakeram_256x128.lib "Liberty"]
puts "flat: Liberty read at corner $corner"

# Read the netlists
# The slice's netlist defines the one module that all eight instances share.
read_verilog [require $::env(FLAT_SLICE_NETLIST) "slice netlist"]
if {$scope eq "flat"} {
  read_verilog [require $::env(FLAT_TOP_NETLIST) "top netlist"]
  link_design dtc
  set slices [get_cells -filter "ref_name == dtc_slice" *]
  if {[llength $slices] != 8} {
    error "the top holds [llength $slices] slices, not 8"
  }
} else {
  link_design dtc_slice
}
puts "flat: linked [current_design]"

# Read the parasitics, the slice's once for each instance
if {$scope eq "flat"} {
  read_spef [require $::env(FLAT_TOP_SPEF) "top SPEF"]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [require $::env(FLAT_SLICE_SPEF) "slice SPEF"]
  }
  puts "flat: SPEF read for the top and [llength $slices] slices"
} else {
  read_spef [require $::env(FLAT_SLICE_SPEF) "slice SPEF"]
}

# Read the mode's constraints on built trees
set ::clock_tree_built 1
set sdc [require $::env(FLAT_SDC) "SDC"]

# Free scan_en in shift
# Shift holds scan_en at 1, and so the test enable of every clock gate. An
# ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so
# the registers behind it would go untimed. With scan_en free the gates pass
# the clock, and the functional and scan paths are both timed at the 10 ns
# shift clock, which covers shift and more.
if {$mode eq "shift"} {
  set handle [open $sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set held {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$}
  set kept [lsearch -all -inline -not -regexp $lines $held]
  if {[llength $lines] - [llength $kept] != 1} {
    error "$sdc holds scan_en at 1 in [expr {[llength $lines] - [llength $kept]}] lines, not in one"
  }
  # Cut the paths from scan_en
  # Shift holds scan_en still, so no path starts at it. Left in, its tree
  # into the APB side would meet the crossing's 909 ps bound from clk.
  lappend kept "" "set_false_path -from \[get_ports scan_en\]"
  set sdc $out/${name}_scan_en_free.sdc
  set handle [open $sdc w]
  puts $handle [join $kept "\n"]
  close $handle
  puts "flat: shift timed with scan_en free from $sdc"
  figure scan_en free
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the SRAM inside the slices as the slice's own constraints do
# The top's constraints see each slice through its timing view, which
# carries that derate already, so the flat session has to add it.
if {$scope eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

# Count unannotated nets, partly annotated ones included
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  error "unread output from report_parasitic_annotation"
}
puts [string range $annotation 0 2000]

# Judge only the unannotated drivers whose nets have a load
# A driver of no load has no delay to time, such as an adder output that
# nothing reads or a buffer that repair left without its load.
set listed 0
set loaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section full
    continue
  }
  if {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  set name [lindex [string trim $line] 0]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    continue
  }
  incr listed
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr loaded
  }
}
if {$listed != $unannotated + $partial} {
  error "report_parasitic_annotation listed $listed drivers of [expr {$unannotated + $partial}]"
}
puts "flat: [expr {$listed - $loaded}] unannotated drivers have no load and are not counted"
figure unannotated $loaded

# Count unconstrained endpoints
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set count 0
if {[regexp {Warning: There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  puts [string range $unconstrained 0 2000]
} elseif {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unread output from check_setup"
}

# Leave out the scan enable pins in shift
# With the paths from scan_en cut, every SE pin of a scan flop or clock gate
# is an endpoint without a check, where shift would hold it constant.
if {$mode eq "shift"} {
  set held [llength [regexp -all -inline -line {^\s*\S+/SE\s*$} $unconstrained]]
  puts "flat: $held of $count unconstrained endpoints are scan enable pins"
  figure scan_enable_endpoints $held
  set count [expr {$count - $held}]
}
figure unconstrained $count

# Report the worst paths of the session
figure setup_ps [worst max]
figure hold_ps [worst min]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
set handle [open $report w]
puts $handle $text

# List the worst paths with the levels that they start and end in
proc level {pin scope} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  if {$scope ne "flat"} {
    return slice
  }
  if {[regexp {^(.*u_slice)/} $name -> slice]} {
    return $slice
  }
  return spine
}

set listing [open $out/$name.worst w]
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  foreach pair [lrange $ranked 0 4] {
    lassign $pair slack path
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [level $start $scope]
    set to [level $end $scope]
    set where [expr {$scope ne "flat" || $from eq $to ? "inside" : "crosses"}]
    set line [format "%s %8.1f ps  %s -> %s  (%s, %s to %s)" $check $slack [get_full_name $start] \
      [get_full_name $end] $where $from $to]
    puts $listing $line
    puts "flat: worst $line"
  }
}
close $listing

# Split the registers between the spine and the slices
set slice_clocks {}
set spine_clocks {}
foreach pin [all_registers -clock_pins] {
  if {$scope ne "flat" || [string match "*u_slice/*" [get_full_name $pin]]} {
    lappend slice_clocks $pin
  } else {
    lappend spine_clocks $pin
  }
}
set slice_data {}
set spine_data {}
foreach pin [all_registers -data_pins] {
  if {$scope ne "flat" || [string match "*u_slice/*" [get_full_name $pin]]} {
    lappend slice_data $pin
  } else {
    lappend spine_data $pin
  }
}

# Report hold between registers of a slice
figure slice_hold_ps [worst min -from $slice_clocks -to $slice_data]

# Report the paths across the slice boundary
if {$scope eq "flat"} {
  set wake [get_pins -of_objects $slices -filter "name == wake"]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock.u_root_gate*]
  set enables [get_pins -of_objects $gates -filter "name == ENA"]
  if {[llength $wake] != 8 || [llength $enables] != 8} {
    error "found [llength $wake] slice wake pins and [llength $enables] root gates, not 8 each"
  }
  foreach {label selection} [list \
      spine_to_slice [list -from $spine_clocks -to $slice_data] \
      slice_to_spine [list -from $slice_clocks -to $spine_data] \
      wake [list -through $wake -to $enables]] {
    figure ${label}_setup_ps [worst max {*}$selection]
    figure ${label}_hold_ps [worst min {*}$selection]
    with_output_to_variable text {
      report_checks -path_delay max {*}$selection -digits 1
      report_checks -path_delay min {*}$selection -digits 1
    }
    puts $handle "$label\n$text"
  }
}
close $handle
figure done 1
close $figures
