# Hand-off views of the final top, one corner a session

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

# Check that every register is clocked
if {![check_setup -verbose -no_clock -multiple_clock -loops]} {
  error "top_views: $::env(VIEW_SDC) leaves registers unclocked"
}

# Rename nets that carry a port's name but not its signal
# Scan stitching can leave a net named scan_out[0] beside the port
# scan_out[0], which a reader of the netlist and SPEF would take for the
# port's net. Every session renames alike, so that the netlist and each SPEF
# name every net the same.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  dict set port_nets [$bterm getName] [[$bterm getNet] getName]
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $port_nets $name] && [dict get $port_nets $name] ne $name} {
    $net rename "net_[regsub -all {[][]} $name _]"
    incr renamed
  }
}
puts "top_views: $renamed nets renamed apart from the ports of the same name"

# Extract the routes in this corner's session
# The kit has one set of extraction rules, so every corner gets the same
# parasitics; the SPEF is read back so that the view is timed on it.
set spef $out/${top}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "top_views: $spef"

# Write the corner's timing view
set lib $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib
puts "top_views: $lib"

# Record the trees' insertion delay and skew at this corner
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Write the LEF and the netlist once, from the slow session
# Every layer in use is blocked over the block, so that the chip reaches the
# pins from the die's edge only. Taps, fill and decaps have no timing view,
# on which a netlist reader stops, so the netlist leaves them out.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  puts "top_views: $out/$top.lef"
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $physical $master]} {
      dict set physical $master [expr {![llength [get_lib_cells -quiet */$master]]}]
    }
  }
  set left_out [dict keys [dict filter $physical value 1]]
  puts "top_views: netlist without [llength $left_out] cells that have a layout only: [lsort $left_out]"
  write_verilog -remove_cells $left_out $out/$top.v
  puts "top_views: $out/$top.v"
}
