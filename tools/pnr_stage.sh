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
  equiv_netlist) checks="" strict="" ;;
  *) checks="clocked timed" ;;
esac

# Run the stage under --no-guess, which ends it with an error where laypnr
# would only warn and go on, such as a constraint whose object is not found
# (STA-0366) or an exception with an empty list (STA-0471, STA-0473).
# Three codes pass. STA-3792: the slice's timing views cannot say that some
# of its input pins switch together, so the top times them apart. STA-3294,
# in the scan swap: exceptions on the replaced flops are dropped, and come
# back when the next stage reads the constraints. DRT-9890, in detailed
# routing: the kit's metal density rules wait for fill, which no stage runs.
if [ -n "$strict" ]; then
  strict="$strict --allow $allow"
fi
export PNR_STAGE_SCRIPT=$script PNR_STAGE_CHECKS=$checks
exec laypnr $strict -no_init -no_splash -exit -threads "$threads" -log "$log" tools/stage.tcl
