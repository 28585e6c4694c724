# Clock tree

source flow/setup.tcl
open_design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Price clock wires as routed on M5, which has about a third of the default's resistance
set_wire_rc -clock -layer M5

# Find the root clock gate, the only load of the clock port
set port [$block findBTerm $::env(CLOCK_PORT)]
set loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend loads $iterm
  }
}
set root [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match ICG* [[$root getMaster] getName]]} {
  error "clock_tree: $::env(CLOCK_PORT) must drive one clock gate, found [llength $loads] loads"
}

# Stand the root gate beside the clock pin and fix it there
# The gate takes the clock off the pin on a few microns of wire; the tree is
# built behind it, on the gated clock.
set pin [$port getBBox]
set core [$block getCoreArea]
set width [[$root getMaster] getWidth]
set x [expr {[$core xMax] - $width - round(2.0 * $dbu)}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
$root setLocation $x $y
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] x y
puts [format "clock_tree: root gate %s at (%.2f %.2f) um" [$root getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Build the tree behind the root gate
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -no_gate_clones -max_skew $::env(CTS_MAX_SKEW)
report_clock_skew
report_clock_latency

# Legalize the tree's cells
detailed_placement
check_placement
save_stage 4_1_cts
