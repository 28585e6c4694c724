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
  puts "abstract: $build/$top.lef"
}
