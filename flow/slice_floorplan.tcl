# dtc_slice floorplan

source flow/setup.tcl
open_design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)

# Size the outline
# The rows stop two rows short of the edges, so that the outer rails and
# their vias stay inside the die.
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl

# Stand the SRAMs on the south edge, west to east, pins facing the spine
# Each is mirrored (MY) to bring its west pin edge east, and gets its own
# channel in front of it, open to the north.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 SRAMs, found [llength $srams]"
}
# The south edge sits on the first M4 track pitch above the core edge, to
# keep the SRAMs' M4 pins on the routing tracks.
set channel $::env(SRAM_CHANNEL)
set halo $::env(MACRO_HALO)
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / $dbu}]
set south [expr {ceil($margin / $m4_pitch) * $m4_pitch}]
set west $margin
set x $west
foreach name $srams {
  place_macro -macro_name $name -location [list $x $south] -orientation MY -exact
  set inst [$block findInst $name]
  set sram_width [expr {[[$inst getBBox] getDX] / $dbu}]
  set sram_height [expr {[[$inst getBBox] getDY] / $dbu}]
  set x [expr {$x + $sram_width + $channel}]
}

# Keep the channels for wires
# A strip beside each SRAM's pins stays open for the cells that meet them
# (capture registers, hold buffers); the rest of the channel is a soft
# blockage, which global placement leaves empty and later repair may use.
# The last channel runs on to the core's east edge.
set core_east [expr {[[$block getCoreArea] xMax] / $dbu}]
set x $west
foreach name $srams {
  set left [expr {$x + $sram_width + $halo + $::env(SRAM_PIN_STRIP)}]
  set right [expr {$x + $sram_width + $channel}]
  if {$name eq [lindex $srams end]} {
    set right $core_east
  }
  create_blockage -region [list $left $south $right [expr {$south + $sram_height}]] -soft
  set x [expr {$x + $sram_width + $channel}]
}

# Place the pins on the spine edge
source $build/slice_pins.tcl

# Place taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Build the power grid
source flow/slice_pdn.tcl

save_stage 2_floorplan
