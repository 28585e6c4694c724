# Netlist for simulation

source flow/setup.tcl
open_design
set block [ord::get_db_block]

# Rename nets that carry a port's name but not its port
# Scan stitching moves the scan outputs onto new nets and may leave the old
# net behind on a dangling buffer. The writer would rename it and stop, so
# give it a name of its own first.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name [$net getName]
    $net rename stale_[regsub -all {[^A-Za-z0-9_]} $name _]
    puts "scan_netlist: net $name is not on its port, renamed"
    incr renamed
  }
}

# Write the logic without taps, fill and decaps
set physical [list $::env(TAP_CELL_NAME)]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master] || [string match FILL* $master]} {
    lappend physical $master
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "scan_netlist: wrote $::env(SIM_NETLIST), $renamed nets renamed"
