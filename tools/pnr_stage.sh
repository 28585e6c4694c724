#!/usr/bin/env bash
# Layout stage run
# Usage: pnr_stage.sh SCRIPT LOG THREADS, with the level's settings in the
# environment. Set PNR_STRICT empty to let laypnr warn and go on.
set -euo pipefail
script=$1
log=$2
threads=$3

# Choose the end checks of the stage
# Placement and the grid are judged only where the cells stand on rows, timed
# endpoints not while the scan inputs are open nor on the views' constraints,
# and hold not before the tree. Global routing is judged on overflow, which
# stops it, and not on slack. The netlist for equivalence reads no
# constraints and runs without end checks.
strict=${PNR_STRICT---no-guess}
allow=STA-3792
case $(basename "$script" .tcl) in
  slice_floorplan|top_floorplan) checks="power_grid clocked timed" ;;
  scan_swap) checks="power_grid clocked" allow="$allow,STA-3294" ;;
  global_place|abstract) checks="clocked" ;;
  place|clock_tree|global_route) checks="placement power_grid clocked timed" ;;
  clock_repair) checks="placement power_grid clocked timed setup hold" ;;
  route_report) checks="clocked timed" ;;
  detail_route) checks="placement power_grid routed route_violations" allow="$allow,DRT-9890" ;;
  route_eco|top_route_eco) checks="clocked timed" allow="$allow,STA-1122,STA-1556,DRT-9890" ;;
  finish) checks="clocked timed" allow="$allow,STA-1122,STA-1556,DRT-9890,ANT-9700" ;;
  eco_l2_move|eco_l2_repair|eco_l2_paths) checks="clocked timed" allow="$allow,STA-1122,STA-1556,DRT-9890" ;;
  equiv_netlist|slice_views) checks="" strict="" ;;
  top_views) checks="clocked" allow="$allow,LPN-0006" ;;
  handoff_sdc) checks="" ;;
  *) checks="clocked timed" ;;
esac
if [ "${DESIGN_NAME:-}" = dtc ]; then
  allow="$allow,STA-3793"
fi

# Run the stage under --no-guess, which ends it with an error where laypnr
# would only warn and go on, such as a constraint whose object is not found
# (STA-0366) or an exception with an empty list (STA-0471, STA-0473).
# Three codes pass. STA-3792: the slice's timing views cannot say that some
# of its input pins switch together, so the top times them apart. STA-3294,
# in the scan swap: exceptions on the replaced flops are dropped, and come
# back when the next stage reads the constraints. DRT-9890, in detailed
# routing: the kit's metal density rules wait for fill, which no stage runs.
# The two-corner stages, the repair on the routed database, the finish and
# the late change's pin move, repair and path report, also pass STA-1122
# (the kit's fast RVT XOR and XNOR cells have arcs by input state where the
# slow ones have one) and STA-1556 (the end checks name no corner and take
# the first, the slow one; the stages report each corner themselves); the
# finish passes ANT-9700 too, since the kit's LEF has
# no antenna rules, so antennas stay unchecked. At the top, once the clocks
# are propagated, the constraints' mean arrival times the slices' scan_en
# pins while case analysis holds them at 0 (STA-3793, the tied twin of
# STA-3792), which passes for the same reason as STA-3792. The slice's views
# are written from constraints without port delays, so their sessions run
# without end checks and check their own clocks. The top's hand-off views
# have no port delays either and end on the clocked check alone. They pass
# LPN-0006 (the timing model leaves out exceptions with -to from its arcs):
# their one such exception runs from registers to scan inputs, so it meets
# no arc at a port, and a view written with and without it differs only in
# its minimum period. The hand-off's mode constraints are read on its
# netlist, which has no placement, and check their own port budgets.
if [ -n "$strict" ]; then
  strict="$strict --allow $allow"
fi
export PNR_STAGE_SCRIPT=$script PNR_STAGE_CHECKS=$checks
exec laypnr $strict -no_init -no_splash -exit -threads "$threads" -log "$log" tools/stage.tcl
