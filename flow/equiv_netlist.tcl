# Netlist for equivalence

source flow/setup.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Remove the scan outputs, which the RTL ties off
# Their drivers stay and load nothing.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equiv_netlist: no scan output found"
}
puts "equiv_netlist: $removed scan outputs removed"

# Write the logic without taps and end caps
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(EQUIV_NETLIST)
