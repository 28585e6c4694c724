# Slice views from the final database, one corner a session

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Check that every register is clocked
if {![check_setup -verbose -no_clock -multiple_clock -loops]} {
  error "slice_views: $::env(VIEW_SDC) leaves registers unclocked"
}

# Write the corner's timing view
set views $build/views
file mkdir $views
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "slice_views: $views/${top}_$corner.lib"

# Record the tree's insertion delay and skew at this corner
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Write the LEF once, from the slow session
# Every layer in use is blocked over the slice, so that the top reaches the
# pins from the spine edge only. SYMMETRY Y lets the top stand half the
# slices mirrored, as its rows allow.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  set handle [open $views/$top.lef]
  set text [read $handle]
  close $handle
  if {[regsub {\n(\s*)CLASS BLOCK ;} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY Y ;" text] != 1} {
    error "slice_views: no CLASS BLOCK line in $views/$top.lef"
  }
  set handle [open $views/$top.lef w]
  puts -nonewline $handle $text
  close $handle
  puts "slice_views: $views/$top.lef"
}
