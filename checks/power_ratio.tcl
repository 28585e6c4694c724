# Power of one activity window

proc require {path what} {
  if {![file readable $path]} {
    error "missing $what: $path"
  }
  return $path
}

set corner $::env(POWER_CORNER)
set figures [open $::env(POWER_FIGURES) w]

# Read the kit's cells and the SRAM at the power corner
set libs $::env(POWER_PLATFORM)/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty [require $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib "Liberty"]
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
    set matches [glob -nocomplain $libs/asap7sc7p5t_${group}${vt}_${corner}_nldm_2*.lib.gz]
    if {![llength $matches]} {
      error "missing Liberty: asap7sc7p5t_${group}${vt}_${corner}"
    }
    read_liberty [lindex [lsort $matches] 0]
  }
}
read_liberty [require $libs/fakeram_256x128.lib "Liberty"]

# Read the netlists and parasitics
read_verilog [require $::env(POWER_SLICE_NETLIST) "slice netlist"]
read_verilog [require $::env(POWER_TOP_NETLIST) "top netlist"]
link_design dtc
read_spef [require $::env(POWER_TOP_SPEF) "top SPEF"]
foreach slice [get_cells -filter "ref_name == dtc_slice" *] {
  read_spef -path [get_full_name $slice] [require $::env(POWER_SLICE_SPEF) "slice SPEF"]
}
set ::clock_tree_built 1
read_sdc [require $::env(POWER_SDC) "SDC"]
set_propagated_clock [all_clocks]

# Read the window's activity
set activity [require $::env(POWER_ACTIVITY) "activity"]
if {[file extension $activity] eq ".saif"} {
  read_saif -scope $::env(POWER_SCOPE) $activity
} else {
  read_vcd -scope $::env(POWER_SCOPE) $activity
}
with_output_to_variable text {report_activity_annotation}
puts $text
set annotated 0
set pins 0
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
  incr pins $count
  if {$source in {saif vcd}} {
    set annotated $count
  }
}
if {!$pins} {
  error "unread output from report_activity_annotation"
}
puts $figures "activity_annotated $annotated"
puts $figures "activity_pins $pins"
flush $figures

# Stop before the power report when the activity is short
# The report takes minutes on the flat netlists, and its figure would rest
# on default toggle rates.
set coverage [expr {100.0 * $annotated / $pins}]
if {$coverage < $::env(POWER_MIN_COVERAGE_PCT)} {
  puts [format "power: activity covers %.1f%% of pins, no power reported" $coverage]
  puts $figures "done 1"
  close $figures
  exit 0
}

# Report the design's power and the SRAMs' share
# The SRAMs are the only macros below the top, so the Macro group is theirs.
with_output_to_variable text {report_power -digits 6}
puts $text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> sram]} {
  error "unread output from report_power"
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
if {[llength $srams] != 32} {
  error "found [llength $srams] SRAMs, not 32"
}
# Write each instance's power when asked
if {[info exists ::env(POWER_INSTANCES)]} {
  sta::redirect_file_begin $::env(POWER_INSTANCES)
  report_power -instances [get_cells -hierarchical *] -digits 8
  sta::redirect_file_end
}
puts $figures "total_w $total"
puts $figures "sram_w $sram"
puts $figures "done 1"
close $figures
