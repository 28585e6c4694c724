# Wold-DTC

Wold-DTC is the depth and stencil cache of one GPU render back-end, on ASAP7 at 1.1 GHz
(909 ps). It holds depth and stencil in eight identical slices: one hardened partition,
`dtc_slice`, placed eight times in two columns of four on either side of a vertical spine,
`dtc`, which holds the depth-test port, the address generator, the request and return trunks,
the L2 port and the APB registers. Each slice holds a 4-way tag array in flops and four
256 x 128 SRAMs (16 KB), 32 SRAMs in all. At the chosen 40 lines a slice caches 10 KB of its
16 KB, so the block caches 80 KB.

<img src="doc/top_cells.png" alt="The final top without fill: eight slices around the spine, whose cells and trunks show between them, with the depth-test pins on the south edge and the L2 pins on the north. Drawn from its GDS by make doc-picture-top-cells" width="160">

The block comes in two revisions. The **base** has the L2 pins on the north edge above the
spine and an L2 budget of 45% of the period. The **late-change revision** (the ECO) has them in
the east third of the north edge and a budget of 55%, made by a scripted ECO on the base's final
top that leaves the slices and the clock tree as they are. The interface is specified in
[doc/interface.rst](doc/interface.rst), the plan with its floorplan, clocking and RTL freeze in
[doc/plan.rst](doc/plan.rst), the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), and the integration notes, with the pin
maps of both revisions, in [doc/integration.rst](doc/integration.rst). The run table is
[runs/runs.rst](runs/runs.rst); the run records are in [runs/notes-flow.rst](runs/notes-flow.rst),
[runs/notes-closure.rst](runs/notes-closure.rst) and [runs/notes-eco.rst](runs/notes-eco.rst).

## Status

The block is **not signed off** as a production block, and release 1.0 is not made: both
levels of the base revision pass sign-off (runs `slice` and `top`), but the late-change revision
has no whole sign-off run on the final base, and no clean `make signoff` has yet run every level
and both revisions. The RTL of record is commit 78be75e, whose return path and credit loop cure
the throughput miss of the first full pass. The slice's database is unchanged since that commit;
the top's layout constraints and floorplan changed after it (L2 margin, scan inputs' hold, the
top row under the L2 pins).

| level or revision | database | whole sign-off run | result |
|---|---|---|---|
| `dtc_slice` | `build/dtc_slice` of commit c1d0161, RTL unchanged since the freeze | `slice` (`--record`, from commit 78be75e) | **SIGNOFF PASS**, 28 checks passed: setup +31.0 ps (func SS), hold +2.6 ps (FF), DRC 0, LVS clean, drop 0.41%, coverage 99.5% of lines and 98.1% of branches, mutants 90% and 100% of control |
| `dtc`, base | `build/dtc` of commit ce43cce (run `top_final5`) | `top` (`--record`, from commit 1da8eb7) | **SIGNOFF FAIL**, 28 checks passed and `ir` failed: VSS 2.751% against 2.5% on the top row's rail under the L2 pins (VDD 1.86%). Setup +27.1 ps (func SS), hold +3.5 ps (FF), DRC passed on 561 windows, LVS clean, gatesim 24 of 24, mutants, levels and goals passed |
| `dtc`, base with the top row cut | `build/dtc` of commit 63f9efb (run `top_final6`) | `top` (`--record`, from commit 63f9efb) | **SIGNOFF PASS**, 29 checks passed: setup +8.4 ps (func SS, `dt_req_valid` into the depth-test skid's clock gate), hold +8.5 ps (FF), DRC passed on 561 of the die's 2,805 windows (434,802 markers in 13 rules that stock blocks break too are not judged), LVS clean, drop VDD 1.86% and VSS 1.70% with each slice at its run's 32.29 mW, gatesim 24 of 24 (the workload at one beat a cycle), mutants, equiv, rtl, coverage, clocks, sdc, routing, levels and goals |
| `dtc`, late change | `build/dtc_eco` on `top_final6` (run `eco_final3`) | none on this base | built by make with its hand-off; the whole run `eco` on the previous late change (`eco_final2` on `top_final5`) passed design, structure, placement, equiv, frozen (ports, logic, clock tree, outline, pin order: no change), parasitics, slack and corners, and was ended once that base's drop failed |

## Targets

Figures of the base come from the slice of commit 78be75e (`build/dtc_slice`, unchanged since)
and the top of commit 63f9efb (`build/dtc`, run `top_final6`), and those of the late change from
`build/dtc_eco` (run `eco_final3`), built from them by `make final-eco`. Flow figures are the
layout flow's own timer with its extraction; sign-off figures come from the runs named.

| target | limit | base | late change | where from |
|---|---|---|---|---|
| core period, slice | 909 ps | sign-off +31.0 ps setup at func SS, +2.6 ps hold at FF (flow +21.1 ps and +6.8 ps) | the base's slice | sign-off run `slice` |
| core period, top | 909 ps | sign-off +8.4 ps setup at func SS, +8.5 ps hold at FF (flow +5.3 ps and +10.3 ps) | flow +11.6 ps setup at SS, +10.3 ps hold at FF | sign-off +8.4 ps setup at func SS, +8.5 ps hold at FF (flow +5.3 ps and +10.3 ps)SRC; run `eco_final3` |
| setup and hold uncertainty | 27 ps, 8 ps | in every SDC | in every SDC | `constraints/` |
| depth-test port delay | 40% (364 ps) | flow: inputs +7.9 ps, outputs +92.8 ps at SS | unchanged ports | `build/dtc/6_final_timing_SS.txt` |
| L2 port delay | base 45% (409 ps) with 130 ps kept; late change 55% (500 ps) | flow at 409 ps: inputs +135.4 to +140.3 ps, outputs +135.3 to +239.0 ps (130 ps kept in the path report; the flow's port summary reads the inputs at +125.4 ps or more) | flow at 500 ps: inputs +11.6 to +51.3 ps, outputs +12.0 to +116.8 ps | `build/dtc_eco/l2_paths_base.txt`, `build/dtc_eco/l2_paths.txt` (run `eco_final3`), `build/dtc/6_final_timing_SS.txt` |
| ECO size | at most 10% of the top's cells | | 4,781 of 72,526 cells (6.59%) added, removed, resized or moved | `build/dtc_eco/eco_changes.txt` |
| clock tree under the ECO | unchanged | | 894 cells, 17,150 sinks and 896 nets the same; latency within 0.6 ps | `build/dtc_eco/clock_compare.txt` |
| slice utilization | 53% | 52.5% of the core after the scan swap; 56.2% at the end, fill aside | the base's slice | `make layout-targets` |
| channels between slices | at most 10 um | 6.48 um | the same | `make layout-targets` |
| SLVT share | at most 32% of cells | slice 0.6%, top 7.0%, whole block 1.8% | not counted | `make layout-targets` |
| idle power | at most 15% of full load | **15.8%, over the target**: idle 9.684 mW over full load 61.144 mW of standard-cell power at TT on `top_final6` (`make idle-power` fails) | not measured | `make idle-power`; 14.4% (8.692 mW over 60.487 mW) on the earlier top of commit b5cc1f3 |
| static IR drop | slice 0.5%, top 2.5% | slice: VDD 0.41% (2.87 mV), VSS 0.20% in run `slice`; top: VDD 1.86% (13.05 mV), VSS 1.70% (11.89 mV) in run `top` on `top_final6`, with the slices' power (VSS 2.751% on `top_final5`, before the top row under the L2 pins was cut) | not measured; the base's grid and bumps | sign-off runs `slice`, `top` |
| clock skew and insertion | balanced | top at SS: spine registers 620.6 to 657.7 ps (mean 644.1), slice registers 6.7 ps after the spine's mean, 37.1 ps of skew over both | the base's tree, within 0.6 ps | `build/dtc/6_final_clock_SS.txt` |
| scan shift | every chain | all 16 slice chains (799 and 800 flops) and all 17 top chains (88 to 7,465 flops) | all 17 top chains | `make scan-shift-slice`, `scan-shift-top`, `scan-shift-eco` |
| reset state | no unknown control output | none unknown at RTL, slice and top; 28 registers at their reset values | not run | `make reset-check-rtl`, `reset-check-slice`, `reset-check-top` |
| flat timing | every path, both modes, SS and FF | not run on these databases: a run beside the top's sign-off run was ended when the machine ran out of memory. The first final block passed (setup +16.4 ps at func SS, hold +4.1 ps at FF), and its setup figure is the flow's extraction, not sign-off's (`runs/notes-closure.rst`) | not run | `make flat-timing`, run on `build/dtc2` of commit 330deed |
| hit latency | at most 13 cycles | 11 (rows 0 and 1: 9, row 2: 10) | the same RTL | testbench `workload` |
| hit throughput | 1 beat a cycle | 1.000 in `workload` and in the four per-row runs; less behind a backlog of reads (see Open items) | the same RTL | `make bench` |
| hold buffers | as few as the paths need | slice 4,445, top 13,576 | top 12,783 (L2 inputs 687, from the base's 1,781) | `flow/hold_classes.py`, `runs/notes-closure.rst` |
| coverage | 90% of lines and branches | 99.5% of lines and 98.1% of branches in run `slice`; the coverage check passes in run `top` | the same RTL | sign-off run `top` |
| cells, slice | about 25,000 (ceiling 50,000) | 28,214 at synthesis | the base's slice | `build/dtc_slice/synth.log` |
| cells, top | about 18,000 (ceiling 36,000) | 35,833 at synthesis | the base's netlist | `build/dtc/synth.log` |

Figures of the slice rest on the kit's abstract and typical-only SRAM model, so its SRAM timing
is an estimate.

## Open items

Each item gives its figure and the run that made it.

* **Late change's sign-off.** The late change on the final base (`eco_final3`) is built and
  handed off by make, but has no whole sign-off run; the run on the previous late change was
  ended once its base's drop failed. Release 1.0 waits for it and for one clean `make signoff`.
* **Idle power and flat timing on the final databases.** `make idle-power` fails on `top_final6`:
  idle 9.684 mW over full load 61.144 mW of standard-cell power at TT, 15.8% against 15% (an
  earlier top read 8.692 mW and 14.4%). The final top holds more hold buffers (13,576) and more
  SLVT cells (7.0%) than that top; which share of the idle power they take was not measured.
  Flat timing was not rerun on the final databases.
* **Throughput under backlogs.** The `workload` run and the four per-row runs (`make bench`)
  sustain one beat a cycle, and no seed of 1 to 5,000 loses a cycle. A stream to one slice that
  starts behind a backlog of reads only still loses cycles: a read-only variant of the workload,
  run outside the repository, fails on every seed before and after the cure, since the spare
  credits cover only responses that come back on time. A hit stream split 2:1 between the two
  slices of one merge sustains about 0.76 beats a cycle, since each merge gives each slice an
  equal share. The review of the cure lists further weaknesses (`doc/design_review.rst`).
* **Mutant survivors.** Sign-off's bench holds twelve runs and no internal monitor, so its
  mutant check does not see the per-row runs or `tb/dtc_probes.sv`. In `make bench` the probes
  kill the root clock gate's inverted test enable and lane 2's stuck write enable, which
  survived before. The distribution's pending flag held at 0 survives every run: a write in the
  distribution stage always enters its slice's queue before that slice starts its flush walk,
  so the flush only starts a cycle or two earlier, which the specification leaves free. The
  north return merge's inverted preference bit changes only which slice goes first, which is
  also free. Three survivors of sign-off's mutant check lie in the return path's hints (run
  `top`): row 3's hint stuck to the due hits (`rtl/dtc_ret.sv:117`), slice 4's due mark held
  clear (`rtl/dtc_ret.sv:105`) and the middle merge's inverted spare search
  (`rtl/dtc_merge.sv:154`). A probe of each in `make bench`, on a scratch copy, killed the
  third by `throughput_row1` (0.990 beats a cycle), which sign-off's bench does not hold; the
  first changed the cycle counts of every run (`throughput_row0` 3,100 to 3,133 cycles) and the
  second none, and no run failed on either. Both still want a test: a bound on the cycle count
  of the per-row runs, and a directed stream that needs slice 4's due mark.
* **Hold buffers.** The slice holds 4,445 (from 10,902) and the top 13,576 (from 22,369; 11,449
  on `top_final5` before the top row was cut and the top placed anew), most of the rest on shift
  paths, the spine's register-to-register paths (3,382) and port inputs
  (`runs/notes-closure.rst`). Each port input carries hold delay, since sign-off credits no
  common clock path between a port's reference register and its capture register; clocking the
  input registers early, which would take it away, was not tried. The repeaters on the trunks
  were not counted against the plan's wire lengths.
* **Clean-up.** The top's global route, routed repair and clock repair scripts still repeat parts
  of the slice's, and the two-slot storage still repeats in `dtc_obuf`, `dtc_merge` and
  `dtc_pair_merge`. Folding the scripts changes the slice's stage inputs, which rebuilds the
  slice and its sign-off, and was left for the next round. The late change's move and repair
  stages repeat the routed repair's steps for legalizing new cells and routing the touched nets
  again, and five of the Python scripts each read the DEF with their own parser; one shared
  Tcl procedure and one DEF reader would serve them.
* Antennas are not judged: the kit's LEF has no antenna rules, and sign-off reports the check
  as not applicable. The SRAMs have no layout in the kit and stand in the GDS as their LEF
  pins, which sign-off's DRC and LVS accept as black boxes.
* `LINES` is 40, the legal value nearest 25,000 cells a slice, so the block caches 80 KB in its
  128 KB of SRAM. The slice comes to 28,214 cells at synthesis and the top to 35,666, above the
  specification's estimates of 25,000 and 18,000 and under the ceilings of 50,000 and 36,000.

## Build and test

The test command, which CI runs on a clean checkout, is

    make ci

It needs the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
OpenSTA, KLayout's Python module, Verilator and Python 3 with pytest. CI runs, side by side:
the reference model's self-test, the floorplan check's bad input and the four-state reset check
of the RTL; `signoff run --only lock,design,bench,coverage,mutants` on the top, whose mutants
cover the slice's RTL too; `signoff run --only lock,design,bench` on the slice; and
`make ci-flow`, which takes the slice from RTL through placement under the stage checks, shows
each stage check failing on its bad input, proves the placed slice equal to its RTL, and runs
`signoff run --early` on the placed slice and on the top's synthesized netlist. `.ci/run`
gives make a Python that has pytest, installing it if none has. A clean clone of commit 1da8eb7
passed all four steps in 20.3 minutes, with a Python without pytest first on PATH, beside a
whole sign-off run.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its sixteen runs from random register values: sign-off's twelve and the four per-row throughput runs, with the internal monitors of `tb/dtc_probes.sv` |
| `make bench-sim` | the same runs in the four-state simulator; `make bench-cases` shows each monitor failing on its planted fault |
| `make model-test` | the reference model's self-test |
| `make model` | the Murphi protocol models (not in CI) |
| `make place-slice`, `make place-top` | synthesis and layout of each level through placement |
| `make final-slice`, `make views-slice` | the slice to its final database and GDS, and its LEF and Liberty views, one corner a session |
| `make final-top` | the top from placement to its final database and GDS, with the slice placed eight times |
| `make final-eco`, `make report-eco`, `make picture-eco`, `make check-eco-band` | the late change on the base's final top, its cell changes, clock tree comparison and L2 paths, the north band's picture, and the check that the band's east third is free |
| `make handoff-base`, `make handoff-eco` | each revision's hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode, the slice's abstract and a checked manifest |
| `make signoff-slice`, `make signoff-top`, `make signoff-eco` | the sign-off command on each level and on the late change |
| `make layout-targets`, `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-eco`, `make reset-check-rtl`, `make reset-check-slice`, `make reset-check-top`, `make flat-timing`, `make idle-power` | the project's own checks; `make checks-sim-cases` and `make test-sta-checks` show each failing on its bad inputs |
| `make signoff` | all of the above from a clean checkout: every level and both revisions to GDS, sign-off, the hand-off views and the own checks |
| `make ci-flow` | the flow part of CI |
| `make ci` | all of CI |

Build results go to `build/`, which is never committed. Layout runs pin their thread count
(`PNR_THREADS`, 8 by default), since a run repeats exactly at a fixed count.
