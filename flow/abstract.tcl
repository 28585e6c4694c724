# Partition views: LEF and one timing view for the session's corner

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl

# Time the placed block on estimated wires
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
puts "abstract: $build/${top}_$corner.lib"

# Write the LEF once, from the slow session
# Every layer in use is blocked over the block, so that the top reaches the
# pins from the spine edge only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef

  # Let the top mirror the block about its vertical axis
  # The LEF comes without SYMMETRY, which allows R0 alone. The block's rows
  # mirror about Y as their site does, and the top stands half the slices MY.
  set handle [open $build/$top.lef]
  set text [read $handle]
  close $handle
  if {[regsub {\n(\s*)CLASS BLOCK ;} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY Y ;" text] != 1} {
    error "abstract: no CLASS BLOCK line in $build/$top.lef"
  }
  set handle [open $build/$top.lef w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: $build/$top.lef"
}
