# Top clock trees

source flow/setup.tcl
source flow/top_room.tcl
open_design
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Check the slice views' insertion delay
# The tree builder balances each slice's clk pin against the spine's
# registers by the max_clock_tree_path of its view, so a view with an ideal
# clock would have the slices clocked as late as the spine's flops.
set view [open $::env(SLICE_BUILD)/dtc_slice_$corner.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)} $text -> slice_insertion] ||
    $slice_insertion <= 0} {
  error "clock tree: the slice view gives no insertion delay"
}
puts "clock tree: slice insertion $slice_insertion ps at $corner"

# Build the trees of clk and pclk
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -no_gate_clones -max_skew $::env(CTS_MAX_SKEW)
report_clock_skew
report_clock_latency

# Check that each clock port drives only the root of its tree
# The tree builder can leave a clock of ten registers or fewer unbuffered.
foreach clock {clk pclk} {
  set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  puts "clock tree: $clock drives $loads pins from its port"
  if {$loads != 1} {
    error "clock tree: $clock has no tree"
  }
}

# Legalize the trees' cells
clear_room
detailed_placement
check_placement
check_room
save_stage 4_1_cts
