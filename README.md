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

**Release 1.0** is commit dd3e191. One `make signoff` on a clean checkout of that commit built
every level and both revisions from RTL to GDS and gave SIGNOFF PASS at the slice, at the base's
top and at the late change, each whole run recorded in `runs/signoff.csv`, and every own check
passed: the plan's L2 margin in sign-off's terms, the hand-off views of both revisions, layout
targets, scan shift, the reset check, flat timing and idle power. Its make ended with
`signoff: every step passed`. The databases are those of record: the slice of the RTL freeze
(commit 78be75e, database unchanged since), the base's top `top_final8` and the late change
`eco_final5` built on it; the rebuild gave the same sign-off figures to the last digit where
they were recorded before (the rows of the slice and the base's top in `runs/signoff.csv` came
out unchanged; the late change's row, which held `eco_final4`'s figures, now holds
`eco_final5`'s, which sign-off's timing checks had read before). Later commits change documents, the record
`runs/signoff.csv` that the release's runs wrote, and one report script
(`flow/trunk_repeaters.py`, same output); no source that a layout stage or a sign-off run reads.

| level or revision | database | whole sign-off run | result |
|---|---|---|---|
| `dtc_slice` | slice of commit 78be75e, rebuilt | `slice` (`--record`) | **SIGNOFF PASS**, 27 checks passed: setup +31.0 ps (func SS), hold +2.6 ps (FF), DRC passed on 50 of the slice's 247 windows (21,764 markers in 9 rules that stock blocks break too are not judged), LVS clean, drop VDD 0.41% and VSS 0.20%, gatesim 24 of 24, coverage 99.5% of lines and 98.1% of branches, mutants, equiv, rtl |
| `dtc`, base | `top_final8`, rebuilt | `top` (`--record`) | **SIGNOFF PASS**, 28 checks passed: setup +48.6 ps (func SS), hold +3.7 ps (FF, `l2_wr_ready`), DRC passed on 561 of the die's 2,805 windows (433,971 markers in 13 rules that stock blocks break too are not judged), LVS clean, drop VDD 1.86% and VSS 1.70%, gatesim 24 of 24, mutants (two survivors, both left free by the specification), equiv, rtl, coverage, clocks, sdc, routing, levels and goals; then `make l2-margin` PASS at +150.6 ps |
| `dtc`, late change | `eco_final5` on `top_final8`, rebuilt | `eco` (`--record`) | **SIGNOFF PASS**, 29 checks passed: frozen (no change to ports, logic, clock tree, outline or pin order), equiv, setup +25.5 ps (func SS, `l2_rdata_data[153]`), hold +1.9 ps (FF, `l2_rdata_data[116]`), DRC passed on 561 of 2,805 windows (434,240 markers in 13 rules that stock blocks break too are not judged), LVS clean, drop VDD 1.86% and VSS 1.70%, gatesim 24 of 24, mutants (the same two survivors), routing, levels and goals |

In each run `lock` is not applicable, since the clean checkout has no locked originals beside
it to compare; `signoff lock` in the working tree passes. Antennas are not applicable (the kit's
LEF has no antenna rules), and no committed view is rebuilt. Earlier whole runs and their
figures are listed in [runs/runs.rst](runs/runs.rst).

## Targets

Every figure comes from the release run: `make signoff` on a clean checkout of commit dd3e191,
which built the slice (RTL of commit 78be75e), the base's top (`top_final8`) and the late change
(`eco_final5`) in `build/dtc_slice`, `build/dtc` and `build/dtc_eco`. Sign-off figures come from
its whole runs `slice`, `top` and `eco`; flow figures are the layout flow's own timer with its
extraction; the rest come from the own checks named, which that make ran on the same databases.

| target | limit | base | late change | where from |
|---|---|---|---|---|
| core period, slice | 909 ps | sign-off +31.0 ps setup at func SS, +2.6 ps hold at FF (flow +21.1 ps and +6.8 ps) | the base's slice | sign-off run `slice` |
| core period, top | 909 ps | sign-off +48.6 ps setup at func SS, +3.7 ps hold at FF on `l2_wr_ready` (flow +3.7 ps with the L2 inputs at 547 ps, and +9.2 ps) | sign-off +25.5 ps setup at func SS, +1.9 ps hold at FF on `l2_rdata_data[116]` (flow +6.8 ps with the L2 inputs at 513 ps, and +5.8 ps) | sign-off runs `top` and `eco`; `build/dtc/6_final_timing_*.txt`, `build/dtc_eco/6_final.log` |
| setup and hold uncertainty | 27 ps, 8 ps | in every SDC | in every SDC | `constraints/` |
| depth-test port delay | 40% (364 ps) | flow: inputs +57.3 ps, outputs +80.3 ps at SS | unchanged ports | `build/dtc/6_final_timing_SS.txt` |
| L2 port delay | base 45% (409 ps) with 130 ps kept; late change 55% (500 ps) | sign-off at 409 ps: inputs +150.6 ps or more, outputs +209.5 ps or more (`make l2-margin` on run `top`, and on the earlier run `top_t11`; +127.1 ps on `top_final7`) | sign-off at 500 ps: the slack check passes with +25.5 ps or more; layout's path report: inputs +19.8 ps, outputs +30.0 ps or more | `make l2-margin`, sign-off run `eco`; `build/dtc_eco/l2_paths.txt` |
| ECO size | at most 10% of the top's cells | | 2,462 of 70,315 cells (3.50%) added, removed, resized or moved | `build/dtc_eco/eco_changes.txt` |
| clock tree under the ECO | unchanged | | 970 cells, 17,150 sinks and 972 nets the same; latency within 2.3 ps | `build/dtc_eco/clock_compare.txt` |
| slice utilization | 53% | 52.5% of the core after the scan swap; 56.2% at the end, fill aside | the base's slice | `make layout-targets` |
| channels between slices | at most 10 um | 6.48 um | the same | `make layout-targets` |
| SLVT share | at most 32% of cells | slice 0.6%, top 7.4%, whole block 1.9% | top 9.9% (7,020 of 70,816 cells), whole block 2.4% | `make layout-targets`; for the late change the same check's script on `build/dtc_eco/6_final.def`, run by hand (`checks/layout_targets.py --top-def`) |
| idle power | at most 15% of full load | 12.7%: idle 7.398 mW over full load 58.033 mW of standard-cell power at TT on `top_final8` (13.0% on `top_final7`, 15.8% on `top_final6`) | 14.2%: idle 8.387 mW over full load 59.026 mW on `eco_final5`, 0.99 mW more idle power than the base; not broken down by cell class | `make idle-power`, `make idle-power-eco`, `make idle-breakdown` |
| static IR drop | slice 0.5%, top 2.5% | slice: VDD 0.41% (2.87 mV), VSS 0.20% in run `slice`; top: VDD 1.86% (13.0 mV), VSS 1.70% (11.9 mV) in run `top`, with the slices' power | VDD 1.86% (13.1 mV), VSS 1.70% (11.9 mV) in run `eco` | sign-off runs `slice`, `top`, `eco` |
| clock skew and insertion | balanced | top at SS: spine registers 620.2 to 655.3 ps (mean 638.1), slice registers 8.0 ps after the spine's mean, 35.0 ps of skew over both | the base's tree, within 2.3 ps | `build/dtc/6_final_clock_SS.txt` |
| scan shift | every chain | all 16 slice chains (799 and 800 flops) and all 17 top chains of `top_final8` (88 to 7,465 flops) | all 17 top chains of `eco_final5` | `make scan-shift-slice`, `scan-shift-top`, `scan-shift-eco` |
| reset state | no unknown control output | none unknown at RTL, slice and top (`top_final8`); 28 registers at their reset values | none unknown on `eco_final5`; 28 registers at their reset values | `make reset-check-rtl`, `reset-check-slice`, `reset-check-top`, `reset-check-eco` |
| flat timing | every path, both modes, SS and FF | passes on `top_final8` and its slices: setup +23.8 ps at func SS (inside a slice, as in the slice alone), hold +6.8 ps at FF, hold across the slice boundary unchanged from each level alone (`top_final7`: +3.6 ps and +6.8 ps) | not run on the late change | `make flat-timing` |
| hit latency | at most 13 cycles | 11 (rows 0 and 1: 9, row 2: 10) | the same RTL | testbench `workload` |
| hit throughput | 1 beat a cycle | 1.000 in `workload`, the four per-row runs, `return_grants` and `return_shares`; less behind a backlog of reads (see Open items) | the same RTL | `make bench` |
| hold buffers | as few as the paths need | slice 4,445, top 11,285 (10,125 of them delay cells; 11,531 on `top_final7`) | top 11,194 (L2 inputs 432, from the base's 689) | `flow/hold_classes.py`, `runs/notes-closure.rst` |
| coverage | 90% of lines and branches | 99.5% of lines and 98.1% of branches of the slice's RTL in run `slice`; 99.8% and 99.3% of the whole RTL in run `top` | the same RTL | sign-off runs `slice` and `top` |
| cells, slice | about 25,000 (ceiling 50,000) | 28,214 at synthesis | the base's slice | `build/dtc_slice/synth.log` |
| cells, top | about 18,000 (ceiling 36,000) | 35,833 at synthesis | the base's netlist | `build/dtc/synth.log` |

Figures of the slice rest on the kit's abstract and typical-only SRAM model, so its SRAM timing
is an estimate.

## Open items

Each item gives its figure and the run that made it.

* **Thin hold on the L2 inputs.** The L2 port keeps the plan's 130 ps with 20.6 ps to spare in
  sign-off's terms (`make l2-margin`, +150.6 ps on `top_final8`), but the fast hold on its inputs
  is thin: +3.7 ps on `l2_wr_ready` in the base and +1.9 ps on `l2_rdata_data[116]` in the late
  change (runs `top` and `eco` of the release; `top_final7` kept +8.9 ps).
  Sign-off picks the ports' reference register at each corner alone and from its own
  extraction, and between one database and the next that moves the inputs' hold by up to 14 ps
  against the layout's; the layout holds the L2 inputs 6 ps early in the base and 10 ps in the
  late change to allow for it. One trial top lost its hold to -0.6 ps on `l2_wr_ready`
  (`top_t10`), and another gained 8,444 repair buffers when the extra hold delay reached a clock
  gate's enable (`top_t9`), which the global route's repair no longer allows
  (`runs/notes-closure.rst`). Clocking the L2 input registers earlier, which would widen the
  window between setup and hold, was not tried.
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
  also free. Of the three survivors in the return path's hints, row 3's hint stuck to the due
  hits (`rtl/dtc_ret.sv:117`) and slice 4's due mark held clear (`rtl/dtc_ret.sv:105`) are now
  killed by the return merges' grant checks (`return_grants` in `make bench`, and the end of
  sign-off's `misses` run): sign-off's mutant check (`--only lock,design,bench,mutants` on the
  testbench of commit 0c2733e) lists both as caught by `test=misses`. The middle merge's
  inverted spare search (`rtl/dtc_merge.sv:154`, in `u_ret.u_middle` alone) survived the
  seventeen runs of `make bench`. It leaves the merge's pointer in place after a grant to a row 2
  slice, so when neither row 2 slice is sure the grant goes to slice 4 again, and under a
  backlog slice 4 takes two grants to each of slice 5's. The `return_shares` run now kills it,
  and its check also ends sign-off's `misses` run. Reads to slices 4 and 5 queue while
  `dt_rsp_ready` is held at 0, and once it rises the two slices must answer in turn, since the
  merge gives each of them one slot of its round robin. The design answers
  45454545454545454545 (`return_shares` with seeds 1 to 40), and
  the mutant 45454454454454455555, a lead of 4 responses, which fails both runs (`make bench` on
  a renamed copy of `dtc_merge` instantiated at `u_middle` alone). The same inversion in every
  instance of `dtc_merge` was already killed by `throughput_row1` (0.990 beats a cycle).
  Sign-off's mutant check on this testbench (`--only lock,design,bench,mutants`) lists the
  inverted hint term of the same line in `u_ret.u_middle` as caught by `test=misses`, and the
  distribution's pending flag and the north merge's preference bit as its two survivors.
* **Hold buffers.** The slice holds 4,445 (from 10,902) and the top 11,285 on `top_final8`
  (from 22,369; 13,576 on `top_final6`, 11,531 on `top_final7`), most of them on shift paths
  (5,319), the spine's register-to-register paths (2,618) and port inputs
  (`runs/notes-closure.rst`). The top's hold repair pads with the kit's delay cells where setup
  keeps 25 ps, so 10,125 of them are delay cells, which took the idle power on `top_final7` from
  15.8% to 13.0%. Each port input carries hold delay, since sign-off credits no
  common clock path between a port's reference register and its capture register; clocking the
  input registers early, which would take it away, was not tried.
* **Repeaters on the trunks.** `make trunk-repeaters` counts 14,281 repeaters on the spine's
  trunks of `top_final8` (70% of the 20,511 repeaters that the layout put in the top) and 384
  hold buffers. The hops match the plan's lengths (longest 384 to 396 um), but the long hops
  carry 3.8 to 4.9 repeaters, 80 to 97 um apart, where 2.0 to 3.0 would be the delay optimum at
  SS, a surplus of 1.3 to 2 times. Most of them first appear in the timing-driven global
  placement, while its estimate of the worst slack stands near -1.1 ns; that path was not
  traced, and the surplus was not removed, since removing it changes the signed-off base
  (`runs/notes-closure.rst`, section Repeaters on the trunks). The late change adds 81 repeaters
  on the L2 write trunk (14,362).
* **Clean-up.** The top's global route, routed repair and clock repair scripts still repeat parts
  of the slice's, and the two-slot storage still repeats in `dtc_obuf`, `dtc_merge` and
  `dtc_pair_merge`. Folding the scripts changes the slice's stage inputs, which rebuilds the
  slice and its sign-off, and was left for the next round. The late change's move and repair
  stages repeat the routed repair's steps for legalizing new cells and routing the touched nets
  again, and six of the Python scripts each read the DEF with their own parser; one shared
  Tcl procedure and one DEF reader would serve them. The trunk repeater count and the hold
  buffer count each walk the netlist with a loop of the same shape, one back from a capture pin
  and one forward through a chain of hold buffers.
* Antennas are not judged: the kit's LEF has no antenna rules, and sign-off reports the check
  as not applicable. The SRAMs have no layout in the kit and stand in the GDS as their LEF
  pins, which sign-off's DRC and LVS accept as black boxes.
* `LINES` is 40, the legal value nearest 25,000 cells a slice, so the block caches 80 KB in its
  128 KB of SRAM. The slice comes to 28,214 cells at synthesis and the top to 35,833, above the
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
gives make a Python that has pytest, installing it if none has. A clean clone of commit 20fc4ef
passed all four steps in 18.5 minutes with an empty HOME, beside the release's whole sign-off run
of the slice and its flat timing check.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its eighteen runs from random register values: sign-off's twelve, the four per-row throughput runs, `return_grants` and `return_shares`, with the internal monitors of `tb/dtc_probes.sv` |
| `make bench-sim` | the same runs in the four-state simulator; `make bench-cases` shows each monitor failing on its planted fault |
| `make model-test` | the reference model's self-test |
| `make model` | the Murphi protocol models (not in CI) |
| `make place-slice`, `make place-top` | synthesis and layout of each level through placement |
| `make final-slice`, `make views-slice` | the slice to its final database and GDS, and its LEF and Liberty views, one corner a session |
| `make final-top` | the top from placement to its final database and GDS, with the slice placed eight times |
| `make final-eco`, `make report-eco`, `make picture-eco`, `make check-eco-band` | the late change on the base's final top, its cell changes, clock tree comparison and L2 paths, the north band's picture, and the check that the band's east third is free |
| `make handoff-base`, `make handoff-eco` | each revision's hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode, the slice's abstract and a checked manifest |
| `make signoff-slice`, `make signoff-top`, `make signoff-eco` | the sign-off command on each level and on the late change |
| `make layout-targets`, `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-eco`, `make reset-check-rtl`, `make reset-check-slice`, `make reset-check-top`, `make reset-check-eco`, `make flat-timing`, `make idle-power`, `make idle-power-eco` | the project's own checks; `make checks-sim-cases` and `make test-sta-checks` show each failing on its bad inputs; `make idle-breakdown` splits the idle and workload power by cell class |
| `make signoff` | all of the above from a clean checkout: every level and both revisions to GDS, sign-off (`--record`, 8 cores), the L2 margin in sign-off's terms, the hand-off views and the own checks; see below for a run that stops |
| `make l2-margin` | the plan's 130 ps on every L2 path of the base, timed on the extraction and constraints of the last whole sign-off run of the top |
| `make ci-flow` | the flow part of CI |
| `make ci` | all of CI |

A whole `make signoff` runs its steps one after another and takes about eight and a half hours
on 15 cores: the layout of every level and of the late change about 25 minutes, the whole
sign-off runs of the slice, the base's top and the late change about 55 minutes, 2.5 hours and
2.3 hours, and the own checks about two and a half hours, most of it flat timing and the two
idle-power runs (times of the release run, on a machine shared between its steps). It can be
stopped and started again. A whole sign-off run that ends in SIGNOFF PASS leaves a key
in `build/signoff/NAME.key`, made from the content of the tracked sources that sign-off reads
and of the built files that it judges; the long own checks leave one in `build/kept/`. A later
`make signoff` on the same content keeps those steps, prints that it kept them, and goes on at
the step that stopped. Layout stages are redone only when their inputs' content changes.
The release run ran the same make targets in lanes side by side in its checkout, so that it
ended within a working session: the slice's sign-off beside the top's layout and then the late
change's layout and the own checks, then the base's top's sign-off with the late change's beside
it. Both whole runs of the top at once outgrow the machine's 47 GB: two starts of the late
change's run beside the top's were stopped for memory, and the third, started once the top's
run had reached DRC, is the one recorded. `make signoff` then kept every step by its key and
ended with `signoff: every step passed`.

Build results go to `build/`, which is never committed. Layout runs pin their thread count
(`PNR_THREADS`, 8 by default), since a run repeats exactly at a fixed count.
