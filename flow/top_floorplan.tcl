# dtc floorplan

source flow/setup.tcl
open_design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)

# Size the outline
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl

# Find the slices, in the order of their names
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dtc_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 slices, found [llength $slices]"
}

# Stand the slices in two columns of four, pins facing the spine
# Slice k stands in row k / 2 from the south, in the west column (R0) when
# k is even and in the east column (MY) when it is odd. Rows start on the
# south band's edge, on the 2.16 um grid that keeps the slices' M2 and M4
# pins on the top's tracks.
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$master getWidth] / $dbu}]
set slice_height [expr {[$master getHeight] / $dbu}]
set pitch [expr {$slice_height + $::env(SLICE_GAP)}]
set core [$block getCoreArea]
set west_x [expr {[$core xMin] / $dbu}]
set east_x [expr {[$core xMax] / $dbu - $slice_width}]
foreach name $slices index {0 1 2 3 4 5 6 7} {
  set y [expr {$::env(SOUTH_BAND) + ($index / 2) * $pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation MY -exact
  }
}
set spine_west [expr {$west_x + $slice_width}]
set spine_east $east_x
puts [format "floorplan: spine from %.3f to %.3f um, %.3f um wide" $spine_west $spine_east [expr {$spine_east - $spine_west}]]

# Keep the east third of the north band free of logic
# The L2 port may move there by a later change, which re-buffers its nets in
# this room without touching the slices or the clock tree. The blockage is
# soft because the band's taps stand under it.
set north [expr {$height - $::env(NORTH_BAND)}]
create_blockage -region [list [expr {$width * 2 / 3}] $north $width $height] -soft

# Place the pins: depth-test and APB south, L2 north above the spine
source $build/top_pins.tcl

# Keep the top row under the L2 pins free of cells
# The grid's stacks from M2 to M5 stop short of the north edge under the L2
# pins, so the top row's VSS rail there is fed only along its length over
# about 75 um. With the port's input buffers on it, sign-off read 2.751% of
# drop on VSS there (run top, against 2.5%). The top row is cut from half a
# strap pitch west of the first L2 pin to half a pitch east of the last, so
# that no cell, tap or fill stands on that stretch of rail.
set l2_low {}
set l2_high {}
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {$l2_low eq "" || [$box xMin] < $l2_low} { set l2_low [$box xMin] }
    if {$l2_high eq "" || [$box xMax] > $l2_high} { set l2_high [$box xMax] }
  }
}
if {$l2_low eq ""} {
  error "floorplan: no l2_ pins placed"
}
set strap_half [expr {round($::env(STRAP_PITCH) / 2.0 * $dbu)}]
set cut_low [expr {$l2_low - $strap_half}]
set cut_high [expr {$l2_high + $strap_half}]
set top_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == [$core yMax]} {
    lappend top_rows $row
  }
}
if {[llength $top_rows] != 1} {
  error "floorplan: expected one top row, found [llength $top_rows]"
}
set row [lindex $top_rows 0]
lassign [$row getOrigin] row_x row_y
set site [$row getSite]
set step [$row getSpacing]
set count [$row getSiteCount]
set orient [$row getOrient]
set direction [$row getDirection]
set name [$row getName]
set west_count [expr {($cut_low - $row_x) / $step}]
set east_first [expr {($cut_high - $row_x + $step - 1) / $step}]
if {$west_count < 1 || $east_first >= $count} {
  error "floorplan: the L2 pins' cut leaves no top row on one side"
}
odb::dbRow_destroy $row
odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient $direction $west_count $step
odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $step}] $row_y $orient $direction \
  [expr {$count - $east_first}] $step
puts [format "floorplan: top row cut from %.3f to %.3f um under the L2 pins" \
  [expr {($row_x + $west_count * $step) / $dbu}] [expr {($row_x + $east_first * $step) / $dbu}]]

# Place taps and end caps
# Rows in the gaps between slices are dropped: the gaps carry no logic.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SLICE_HALO) -halo_width_y $::env(SLICE_HALO) \
  -row_min_height [expr {$::env(SLICE_GAP) + 1.0}]

# Build the power grid
source flow/top_pdn.tcl

save_stage 2_floorplan
