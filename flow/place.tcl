# Placement repair and legalization

source flow/setup.tcl
open_design
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports, the scan ports included now that they are stitched
buffer_ports -inputs -outputs

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement

# Check that every placed cell reaches the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net leaves cells or shapes unconnected"
  }
}
save_stage 3_place
