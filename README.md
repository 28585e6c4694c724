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

The block is **not signed off at the top**. The slice gives SIGNOFF PASS. The base's top and the
late change end in SIGNOFF OPEN: every check passes except the goal
`bench_hit_latency_loaded_cycles`, the specification's 13 cycles of hit latency held in a
sustained stream, which is missed and stands in `signoff/pending` (see Open items). Of the
project's own checks on the same databases, the L2 margin fails (122.0 ps against the plan's
130 ps); flat timing, idle power, scan shift, reset state, layout targets, the band check and
both hand-off views pass.

Every figure in Status and Targets comes from the source content of commit a6d4f01: the slice,
the base's top and the late change were built from it in `build/`, and each whole sign-off run
(`make signoff-slice`, `signoff-top`, `signoff-eco`: `--record`, 8 cores) and own check ran
on those databases. `make signoff` then kept every whole run and long own check by its key,
ran the other steps again and ended with `signoff: failed: signoff-top l2-margin signoff-eco`.
Later commits change documents, pictures and run records only. The runs
and their records are in [runs/runs.rst](runs/runs.rst) and
[runs/notes-closure.rst](runs/notes-closure.rst), section Sign-off of the mended design.

| level or revision | whole sign-off run | result |
|---|---|---|
| `dtc_slice` | `slice_gds` | **SIGNOFF PASS**, 28 checks passed: setup +33.6 ps (func SS), hold +2.2 ps (FF), DRC passed on 50 of the slice's 247 windows (22,007 markers in 8 rules that stock blocks break too are not judged), LVS clean, drop VDD 0.48% and VSS 0.20%, gatesim 24 of 24, coverage 99.4% of lines and 98.7% of branches, mutants (three survivors, see Open items), equiv, rtl, goals |
| `dtc`, base | `top_gds` | **SIGNOFF OPEN**, 28 checks passed and `goals` open on `bench_hit_latency_loaded_cycles` (18 against 13): setup +0.8 ps (func SS, `u_ret` capture buffer to the south merge's count), hold +8.5 ps (FF), DRC passed on 561 of the die's 2,805 windows (437,116 markers in 14 rules that stock blocks break too are not judged), LVS clean, drop VDD 1.86% and VSS 1.70%, gatesim 24 of 24, mutants (three survivors), equiv, rtl, coverage, clocks, sdc, routing, and `levels` against run `slice_gds` on the same GDS and RTL; then `make l2-margin` **FAIL** at +122.0 ps |
| `dtc`, late change | `eco_gds` | **SIGNOFF OPEN**, 29 checks passed and `goals` open on the same goal: frozen (no change to ports, logic, clock tree, outline or pin order), equiv, setup +6.5 ps (func SS, `dt_req_data[362]`; the L2 outputs +71.5 ps), hold +9.8 ps (FF), DRC passed on 561 of 2,805 windows (437,046 markers in 13 rules that stock blocks break too are not judged), LVS clean, drop VDD 1.86% and VSS 1.70%, gatesim 24 of 24, mutants (the same three survivors), routing and `levels` |

In each run `lock` passes against the locked limits beside the working tree. Antennas are not
applicable (the kit's LEF has no antenna rules), and no committed view is rebuilt.

## Targets

Sign-off figures come from the whole runs `slice_gds`, `top_gds` and `eco_gds`; flow figures
are the layout flow's own timer with its extraction; the rest come from the own checks named,
run on the same databases (`build/dtc_slice`, `build/dtc`, `build/dtc_eco`).

| target | limit | base | late change | where from |
|---|---|---|---|---|
| core period, slice | 909 ps | sign-off +33.6 ps setup at func SS, +2.2 ps hold at FF (flow +5.5 ps and +6.9 ps) | the base's slice | sign-off run `slice_gds` |
| core period, top | 909 ps | sign-off +0.8 ps setup at func SS, +8.5 ps hold at FF (flow -2.1 ps on the L2 read data inputs, which the layout times at 547 ps against sign-off's 409 ps, and +8.8 ps) | sign-off +6.5 ps setup at func SS on `dt_req_data[362]`, +9.8 ps hold at FF (flow +17.0 ps and +10.3 ps) | sign-off runs `top_gds` and `eco_gds`; `build/dtc/6_final.log`, `build/dtc_eco/6_final.log` |
| setup and hold uncertainty | 27 ps, 8 ps | in every SDC | in every SDC | `constraints/` |
| depth-test port delay | 40% (364 ps) | sign-off: the slack check passes, outputs +151.3 ps or more at func SS (`dt_rsp_data[346]`), inputs within the run's worst of +0.8 ps | unchanged ports; sign-off's worst setup, +6.5 ps, is on `dt_req_data[362]` | sign-off runs `top_gds` and `eco_gds` |
| L2 port delay | base 45% (409 ps) with 130 ps kept; late change 55% (500 ps) | **missed**: sign-off at 409 ps keeps +122.0 ps on the inputs (`l2_rdata_data[238]`; `l2_wr_ready` +129.8 ps) and +187.6 ps or more on the outputs (`make l2-margin` on run `top_gds`) | sign-off at 500 ps: the slack check passes, outputs +71.5 ps or more; layout's path report: inputs +33.5 ps, outputs +17.0 ps or more at SS | `make l2-margin`, sign-off run `eco_gds`; `build/dtc_eco/l2_paths.txt` |
| L2 pins of the late change | east third of the north edge, x from 219.365 um on the 329.048 um die | | pins from 220.368 to 327.824 um, the 627 cells on their nets from 220.374 to 328.320 um | `make check-eco-band` |
| ECO size | at most 10% of the top's cells | | 4,211 of 74,011 cells (5.69%) added, removed, resized or moved | `build/dtc_eco/eco_changes.txt` |
| clock tree under the ECO | unchanged | | 866 cells, 17,118 sinks and 868 nets the same; latency within 0.5 ps | `build/dtc_eco/clock_compare.txt` |
| slice utilization | 53% | 52.2% of the core after the scan swap; 55.8% at the end, fill aside | the base's slice | `make layout-targets` |
| channels between slices | at most 10 um | 6.48 um | the same | `make layout-targets` |
| SLVT share | at most 32% of cells | slice 0.5%, top 8.5% (6,311 of 74,011 cells), whole block 2.1% | top 9.3% (6,889 of 74,048 cells), whole block 2.2% | `make layout-targets`; for the late change the same check's script on `build/dtc_eco/6_final.def`, run by hand (`checks/layout_targets.py --top-def`) |
| idle power | at most 15% of full load | 13.7%: idle 8.284 mW over full load 60.405 mW of standard-cell power at TT | 14.5%: idle 8.842 mW over full load 60.964 mW | `make idle-power`, `make idle-power-eco` |
| static IR drop | slice 0.5%, top 2.5% | slice: VDD 0.48% (3.35 mV), VSS 0.20% in run `slice_gds`; top: VDD 1.86% (13.0 mV), VSS 1.70% (11.9 mV) in run `top_gds`, with the slices' power | VDD 1.86% (13.0 mV), VSS 1.70% (11.9 mV) in run `eco_gds` | sign-off runs |
| clock skew and insertion | balanced | top at SS: spine registers 655.4 to 702.4 ps (mean 685.7), slice registers 1.4 ps before the spine's mean, 47.0 ps of skew over both | the base's tree, within 0.5 ps | `build/dtc/6_final_clock_SS.txt`, `build/dtc_eco/clock_compare.txt` |
| scan shift | every chain | all 16 slice chains (793 and 794 flops) and all 17 top chains (88 to 7,415 flops) | all 17 top chains of the late change | `make scan-shift-slice`, `scan-shift-top`, `scan-shift-eco` |
| reset state | no unknown control output | none unknown at RTL, slice and top; 28 registers at their reset values | none unknown; 28 registers at their reset values | `make reset-check-rtl`, `reset-check-slice`, `reset-check-top`, `reset-check-eco` |
| flat timing | every path, both modes, SS and FF | passes: setup +10.2 ps at func SS (the same spine path as sign-off's worst), hold +7.0 ps at FF, hold across the slice boundary unchanged from each level alone | not run on the late change | `make flat-timing` |
| hit latency | at most 13 cycles | a hit that meets no other response: 11 (rows 0 and 1: 9, row 2: 10); **missed** in a sustained stream over all eight slices (figures in the interface description, Quad requests) | the same RTL | testbench runs `workload` and `sustained`; `signoff/pending` |
| hit throughput | 1 beat a cycle | 1.000 in `workload`, the four per-row runs, `return_grants`, `return_shares` and `backlog_split` (a 2:1 stream behind a read backlog at each merge); `workload` passes on every `+verilator+seed` and every `+workload_seed` of 1 to 5,000; a read-only stream behind a backlog is not checked (see Open items) | the same RTL | `make bench` |
| hold buffers | as few as the paths need | slice 4,370, top 15,322 | top 15,030 (L2 inputs 788, from the base's 1,075) | `flow/hold_classes.py` |
| coverage | 90% of lines and branches | 99.4% of lines and 98.7% of branches of the slice's RTL in run `slice_gds`; 99.8% of lines and 99.5% of branches of the whole RTL in run `top_gds` | the same RTL | sign-off runs |
| cells, slice | about 25,000 (ceiling 50,000) | 27,955 at synthesis | the base's slice | sign-off run `slice_gds` |
| cells, top | about 18,000 (ceiling 36,000) | 35,721 at synthesis, the slices left out | the base's netlist | sign-off run `top_gds` |

Figures of the slice rest on the kit's abstract and typical-only SRAM model, so its SRAM timing
is an estimate.

## Open items

Each item gives its figure and the run that made it.

* **Hit latency under sustained load (a miss).** The specification limits hit latency to 13
  cycles and names no load. A hit that meets no other response answers in 11 cycles, but in the
  `sustained` run (2,000 warm read hits, one a cycle over all eight slices, `dt_rsp_ready` at 1)
  the slowest read misses it (figures in [doc/interface.rst](doc/interface.rst), Quad
  requests). Rows answer in 9, 10 and 11 cycles, so responses of different rows
  meet at the return merges and one of them waits. Holding rows 0 to 2 back to row 3's latency
  would keep responses from meeting, but it needs a 540-bit stage for each slice and cycle of
  delay, and the top stands at 35,721 of its 36,000 cells. The goal
  `bench_hit_latency_loaded_cycles` stands in `signoff/pending`, so the top and the late change
  end in SIGNOFF OPEN.
* **Reads and write bursts of one L2 line.** A fill now waits for every eviction in the block,
  not only those of its line, so fills behind write-backs of other lines wait longer than they
  must. `make fill-wait` binds a monitor into the testbench and counts, for every fill, the
  cycles from its request at the L2 port to its first data beat in which only other lines'
  evictions hold it. Over seeds 1 to 10 these cycles come to none of the miss latency in
  `workload`, `sustained` and `flush`, whose evictions all fall in flushes, 4.9% in `misses`,
  5.2% in `lines`, 13.2% to 14.1% in `protocol`, `line_order` and `random`, and 20.1% in
  `stalls`, where the testbench holds the L2 channels' ready low. A design that waits for its
  own line alone was not simulated, so the latency it would save may be smaller than these
  figures. A fill may still go ahead of an eviction that
  another slice starts after the fill was requested, as the interface allows; that burst then
  waits until the L2 has taken the read (`line_order`, case C). Random traffic on shared lines
  never reaches that hold: only case C and the bench case `write_under_read` show it.
* **L2 margin (a miss).** The plan keeps 130 ps of setup slack at SS on every L2 path of the
  base, so that the late change can take 91 ps of it. `make l2-margin` on run `top_gds` reads
  +122.0 ps on `l2_rdata_data[238]`, +129.8 ps on `l2_wr_ready` and +133.8 ps on
  `l2_rreq_ready`. The pin register of `l2_rdata_data[238]` is clocked 116 ps before the port's
  reference register at SS, and its input passes an input buffer and four hold buffers. The
  layout times the L2 inputs at 547 ps and ends at -2.1 ps on the same path, which is
  +135.9 ps at 409 ps: sign-off reads it 13.9 ps lower, where the layout's 8 ps of allowance
  assumed at most 5.3 ps (`runs/notes-closure.rst`, section Sign-off of the mended design). No
  layout was tried against the miss. The late change, which takes the 91 ps, meets its 500 ps
  on every L2 path (run `eco_gds`). The inputs' fast hold is thin too: the layout's path
  report gives +16.6 ps on `l2_rdata_data[39]` and +17.1 ps on `l2_wr_ready` at FF in the base,
  and sign-off's worst hold, +8.5 ps, lies on a scan path of the write buffer. Clocking the L2
  input registers later, which would widen their setup window, was not tried.
* **Throughput under backlogs.** The `workload` run and the four per-row runs (`make bench`)
  sustain one beat a cycle, and `workload` passes on every `+verilator+seed` and every
  `+workload_seed` of 1 to 5,000 on this RTL (a loop over the built testbench, run by hand). Behind a backlog of reads at a
  return merge, the `backlog_split` run holds a fixed 2:1 order between two slices of each merge
  and checks that no `dt_rsp` cycle is idle from the backlog's last response to the stream's
  last: it passes with 1.000 on every pair. A stream to one slice that starts behind a backlog
  of reads only lost cycles on an earlier RTL (a read-only variant of the workload, run outside
  the repository on commit c25b368, failed on every seed, since the spare credits cover only
  responses that come back on time); that variant was not run on this RTL, and no run of
  `make bench` checks it. The review of the return path lists further weaknesses
  (`doc/design_review.rst`).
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
  In run `slice_gds`, the mutant check passes with three survivors noted: the root
  clock gate's inverted test enable and lane 2's stuck write enable, which the probes of
  `make bench` kill, and the reset value of bit 2 of the tag array's set select
  (`rtl/dtc_tag.sv:78`), which the register takes again from the head's set in every cycle
  after reset, before any lookup can read it. No test can tell that mutant apart, so it stays
  listed. In runs `top_gds` and `eco_gds`, the check passes with the distribution's pending flag and the north merge's preference bit as before,
  and a third survivor: the reset of a slice's `l2_wr_pending` flop held off
  (`rtl/dtc_hazard.sv:28`). The flop's next value is 0 in every cycle of a reset, since the
  count that it follows is reset, so that mutant too cannot be told apart and stays listed.
* **Hold buffers.** The slice holds 4,370 and the top 15,322 (`flow/hold_classes.py`): 5,283
  on the spine's register-to-register paths, 5,159 on shift paths, 2,357 on the depth-test
  port's inputs, 1,378 from slice to spine and 1,075 on the L2 inputs. The top built from
  commit c25b368's RTL held 9,976, with 1,815 on the spine's register-to-register paths; why
  the mended top holds 5,346 more was not traced, and they raise its idle power. The top's hold
  repair pads with the kit's delay cells where setup keeps 25 ps, so 13,453 of them are delay
  cells. Each port input carries hold delay, since sign-off credits no common clock path
  between a port's reference register and its capture register; clocking the input registers
  early, which would take it away, was not tried.
* **Repeaters on the trunks.** `make trunk-repeaters` counts 14,423 repeaters and 649 hold
  buffers on the spine's trunks of the top, and the same in the late change. The long hops
  (about 360 to 390 um) carry 3.8 to 4.0 repeaters, 95 to 97 um apart (the L2 read data's
  upper to lower register 4.7, 81 um apart), where 2.0 to 3.0 would be the delay optimum at SS,
  a surplus of 1.3 to 2 times. On an earlier top most of them first appeared in the
  timing-driven global placement, while its estimate of the worst slack stood near -1.1 ns;
  that path was not traced, and the surplus was not removed (`runs/notes-closure.rst`, section
  Repeaters on the trunks).
* **Clean-up.** The top's global route, routed repair and clock repair scripts still repeat parts
  of the slice's, and the two-slot storage still repeats in `dtc_obuf`, `dtc_merge` and
  `dtc_pair_merge`. Folding the scripts changes the slice's stage inputs, which rebuilds the
  slice and its sign-off, and the folds were not made. The late change's move and repair
  stages repeat the routed repair's steps for legalizing new cells and routing the touched nets
  again, and six of the Python scripts each read the DEF with their own parser; one shared
  Tcl procedure and one DEF reader would serve them. The trunk repeater count and the hold
  buffer count each walk the netlist with a loop of the same shape, one back from a capture pin
  and one forward through a chain of hold buffers. In the testbench, the scoreboard's two
  functions that fill in the values of a fill not yet read (`resolved` and `expected_data` in
  `tb/dtc_tb.sv`) repeat one loop; folding them changes the testbench that the sign-off runs
  read.
* Antennas are not judged: the kit's LEF has no antenna rules, and sign-off reports the check
  as not applicable. The SRAMs have no layout in the kit and stand in the GDS as their LEF
  pins, which sign-off's DRC and LVS accept as black boxes.
* `LINES` is 40, the legal value nearest 25,000 cells a slice, so the block caches 80 KB in its
  128 KB of SRAM. The slice comes to 27,955 cells at synthesis and the top to 35,721, above the
  specification's estimates of 25,000 and 18,000 and under the ceilings of 50,000 and 36,000.

## Build and test

The test command, which CI runs on a clean checkout, is

    make ci

It needs the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
OpenSTA, KLayout's Python module, Verilator and Python 3 with pytest. CI runs, side by side:
the reference model's self-test, the floorplan check's bad input, the four-state reset check
of the RTL and the fill wait monitor's bad input; `signoff run --only lock,design,bench,coverage,mutants` on the top, whose mutants
cover the slice's RTL too; `signoff run --only lock,design,bench` on the slice; and
`make ci-flow`, which takes the slice from RTL through placement under the stage checks, shows
each stage check failing on its bad input, proves the placed slice equal to its RTL, and runs
`signoff run --early` on the placed slice and on the top's synthesized netlist. `.ci/run`
gives make a Python that has pytest, installing it if none has. A clean clone of commit 775a8db
passed all four steps in 12.2 minutes with an empty HOME.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twenty-one runs from random register values: sign-off's twelve, the four per-row throughput runs, `return_grants`, `return_shares`, `backlog_split`, `line_order` and `sustained`, with the internal monitors of `tb/dtc_probes.sv` |
| `make bench-sim` | the same runs in the four-state simulator; `make bench-cases` shows each monitor failing on its planted fault |
| `make model-test` | the reference model's self-test |
| `make fill-wait` | the fill wait monitor over ten runs with misses and seeds 1 to 10, with a table of the cycles that fills wait for other lines' evictions; `make test-fill-wait` shows the monitor failing on a wrong address |
| `make model` | the Murphi protocol models, checked with rumur (not in CI) |
| `make place-slice`, `make place-top` | synthesis and layout of each level through placement |
| `make final-slice`, `make views-slice` | the slice to its final database and GDS, and its LEF and Liberty views, one corner a session |
| `make final-top` | the top from placement to its final database and GDS, with the slice placed eight times |
| `make final-eco`, `make report-eco`, `make picture-eco`, `make check-eco-band` | the late change on the base's final top, its cell changes, clock tree comparison and L2 paths, the north band's picture, and the check that the base leaves the band's east third free and that every L2 pin of the late change and every cell on its net lie in it (`make test-eco-band` shows it failing on its bad input) |
| `make handoff-base`, `make handoff-eco` | each revision's hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode, the slice's abstract and a checked manifest |
| `make signoff-slice`, `make signoff-top`, `make signoff-eco` | the sign-off command on each level and on the late change |
| `make layout-targets`, `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-eco`, `make reset-check-rtl`, `make reset-check-slice`, `make reset-check-top`, `make reset-check-eco`, `make flat-timing`, `make idle-power`, `make idle-power-eco` | the project's own checks; `make checks-sim-cases` and `make test-sta-checks` show each failing on its bad inputs; `make idle-breakdown` splits the idle and workload power by cell class |
| `make signoff` | all of the above from a clean checkout: every level and both revisions to GDS, sign-off (`--record`, 8 cores), the L2 margin in sign-off's terms, the hand-off views and the own checks; see below for a run that stops |
| `make l2-margin` | the plan's 130 ps on every L2 path of the base, timed on the extraction and constraints of the last whole sign-off run of the top |
| `make ci-flow` | the flow part of CI |
| `make ci` | all of CI |

A whole `make signoff` runs its steps one after another and takes about four hours on 15
cores: the layout of every level and of the late change up to an hour from scratch, the whole
sign-off runs of the slice, the base's top and the late change about 30 minutes, 1.3 hours and
1.2 hours, and the own checks about 45 minutes, most of it flat timing and the two idle-power
runs (times of the runs named in Status, on a machine shared between them). It can be stopped and
started again. A whole sign-off run that ends in SIGNOFF PASS or SIGNOFF OPEN leaves a key in
`build/signoff/NAME.key`, made from the content of the tracked sources that sign-off reads and
of the built files that it judges, with the verdict; the long own checks leave one in
`build/kept/`. A later `make signoff` on the same content keeps those steps, prints that it
kept them, and goes on at the step that stopped. A kept OPEN run fails its step again, so
`make signoff` ends in failure while a pending row stands; it fails at `l2-margin` too. Layout
stages are redone only when their inputs' content changes, and each GDS is written without
time stamps, so a stage redone on the same content gives the same bytes. The top's and the
late change's configurations name the slice's run (`build/signoff/slice/report.json`), whose
GDS and RTL their `levels` check compares with their own. The runs named in Status ran the same
make targets in lanes side by side in the working tree: the layouts, then the slice's sign-off
beside flat timing, idle power and the short own checks, then the top's sign-off, with the
late change's started once the idle-power runs had ended, since both whole runs of the top at
once outgrow the machine's 47 GB in their early steps beside other work.

Build results go to `build/`, which is never committed. Layout runs pin their thread count
(`PNR_THREADS`, 8 by default), since a run repeats exactly at a fixed count.
