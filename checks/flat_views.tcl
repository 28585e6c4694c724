# Netlist and parasitics of one level

source flow/setup.tcl
open_design

# Rename nets that carry a port's name but not its signal
# The top's scan stitching leaves such nets (scan_out[0] beside the port
# scan_out[0]). Netlist and SPEF are written after the rename, so that
# both name the net alike.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [[$bterm getNet] getName]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [dict get $ports $name] ne $name} {
    $net rename "net_[regsub -all {[][]} $name _]"
    puts "views: net $name renamed [$net getName]"
  }
}

# Write the netlist with the ports of the RTL
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
write_verilog $netlist
puts "views: netlist $netlist"

# Extract a routed level with the kit's rules; estimate a placed one
# A placed level has no wires yet, so its SPEF holds the placement estimate
# and the timing check reports it as such.
if {$::env(FLAT_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
set handle [open $spef.source w]
puts $handle "$::env(FLAT_PARASITICS) $::env(INPUT_DB)"
close $handle
puts "views: $::env(FLAT_PARASITICS) parasitics $spef"
