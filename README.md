# Wold-DTC

Wold-DTC is the depth and stencil cache of one GPU render back-end, on ASAP7 at 1.1 GHz
(909 ps). It holds depth and stencil in eight identical slices: one hardened partition,
`dtc_slice`, placed eight times in two columns of four on either side of a vertical spine,
`dtc`, which holds the depth-test port, the address generator, the request and return trunks,
the L2 port and the APB registers. Each slice holds a 4-way tag array in flops and four
256 x 128 SRAMs (16 KB), 32 SRAMs in all. At the chosen 40 lines a slice caches 10 KB of its
16 KB, so the block caches 80 KB.

![The routed slice: four SRAMs along the south edge, each with its channel, and the spine edge to the east. Drawn by make doc-picture](doc/slice_route.png)

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan and clocking in [doc/plan.rst](doc/plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The run table is [runs/runs.rst](runs/runs.rst)
and the run records are in [runs/notes-flow.rst](runs/notes-flow.rst).

## Status

The design is **not signed off**. Both levels are placed; the slice is also routed. No whole
sign-off run has been made at either level, and the late L2 change and the hand-off views are
not built yet.

| level | stage reached | worst setup | TNS | hold | overflow | DRC | cells placed | run |
|---|---|---|---|---|---|---|---|---|
| `dtc_slice` | detailed route, extracted | +16.0 ps | 0 | +13.5 ps (slow corner only) | none | 0 | 32,169 | `slice_route_3`, commit b81d4a1 |
| `dtc` | placement | -94.3 ps | -1.7 ns | not run | not run | not run | 61,393 | `top_place_Q`, commit 15f29ed |

A clean CI run on commit 8ae74ce passed all four of its steps in about 12 minutes. The
testbench's twelve runs pass on the RTL at both levels (`signoff run --only lock,design,bench`),
coverage is 99.8% of lines and 99.5% of branches, and the mutant check passes its bars (28 of 30
and 19 of 20 in control logic at commit 71511c9), with the survivors listed below. The placed
slice is proved equal to its RTL, and `signoff run --early` passes every check that it runs at
both levels.

What is open, each with its figure, is listed in [signoff/pending](signoff/pending):

* The top misses 909 ps at placement by 94.3 ps (the placement target is no worse than
  -45 ps). The worst paths are the fill arbiter's grant into slice 6's `l2_rreq_ready` across
  340 um (-94.3 ps), the output buffer's pick reading the row 0 and 1 buffers (-40 to -69 ps),
  and `l2_rdata_id` into the read trunk (-26.3 ps). The set computation and the line-address
  multiply carry about 800 ps of logic each and pass only narrowly. At the late change's 55%
  budget, `l2_rreq` and `l2_rdata` inputs would miss by 4 and 117 ps, against the plan's
  130 ps of margin. The top has no clock tree or route yet.
* A pin-side register on `l2_rdata` closed that input but made the bench's random run fail its
  STATUS rule: a slice whose miss is due must read busy within 20 cycles, while the
  specification counts in a slice's idle bit only what the slice itself holds, so a beat held
  in the spine behind another slice's credit shows in no STATUS bit. The register is left out;
  the bench rule and the STATUS definition are to be settled.
* The slice is routed and meets setup and hold at the slow corner on extracted wires; hold at
  the fast corner, fill, GDS and a whole sign-off run are still to come.
* Not yet measured: idle power ratio, static IR drop at either level, flat timing across the
  levels, scan shift through every chain, and the four-state reset check.
* The late L2 change (ECO) and the hand-off views are not built.
* Mutant survivors: the distribution's pending flag held at 0 (a flush starts a cycle earlier,
  which the specification leaves free), the grant choices of the north and middle return merges
  and of the L2 write trunk's upper merge (they change only which slice goes first, which is
  free between slices), and the slice's
  dirty bits left out of reset (a fill clears them before any use). No port-level rule of the
  specification tells these apart; they are listed as weaknesses of the bench, not fixed in
  the design.
* `LINES` is 40, the legal value nearest 25,000 cells a slice, so the block caches 80 KB in
  its 128 KB of SRAM. The slice still comes to 28,214 cells at synthesis and the top to
  34,717 (commit 15f29ed, after the timing fixes added buffers beside the rows), above the specification's estimates of 25,000 and 18,000 and under the ceilings of
  50,000 and 36,000; the plan explains why.

## Targets

| target | limit | measured | where from |
|---|---|---|---|
| core period | 909 ps | slice met on extracted wires (+16.0 ps); top -94.3 ps at placement | `slice_route_3`; `top_place_Q` |
| setup and hold uncertainty | 27 ps, 8 ps | in every SDC | `constraints/` |
| depth-test port delay | 40% (364 ps) | in the SDC; early sign-off passes | CI |
| APB port delay | 50% of 10 ns | in the SDC; early sign-off passes | CI |
| L2 port delay, base | 45% (409 ps) | in the SDC; at top placement l2_rreq in +86.6 ps, l2_rdata in -26.3 ps, the others +220 to +343 ps | `top_place_Q` |
| slice utilization | 53% | 52.5% of the core at synthesis size | `runs/notes-flow.rst`, slice outline at LINES = 40 |
| channels between slices | at most 10 um | 6.48 um | `flow/dtc.cfg` |
| SLVT share | at most 32% of cells | slice 12.5%; top not measured | `slice_route_3` |
| idle power | at most 15% of full load | not measured | |
| static IR drop | at most 3% (slice 0.5%, top 2.5%) | not measured | |
| hit latency | at most 13 cycles | 11 (rows 0 and 1: 9, row 2: 10) | testbench `workload`, `FIGURE hit_latency_cycles` |
| hit throughput | 1 beat a cycle | 1.000, also to one slice | testbench `workload`, `FIGURE hit_beats_per_cycle` |
| cells, slice | about 25,000 (ceiling 50,000) | 28,214 at synthesis, LINES = 40 | LINES trial |
| cells, top | about 18,000 (ceiling 36,000) | 34,717 at synthesis | commit 15f29ed |

The figures come from the commits named in the tables; the README describes commit 15f29ed. Figures of the slice rest on the platform's abstract and typical-only SRAM model, so its
SRAM timing is an estimate.

## Build and test

The test command, which CI runs on a clean checkout, is

    make ci

It needs the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD for
pictures, Verilator and Python 3 with pytest. CI runs, side by side: the reference model's
self-test and the floorplan check's bad input; `signoff run --only lock,design,bench,coverage,mutants`
on the top, whose mutants cover the slice's RTL too; `signoff run --only lock,design,bench` on
the slice; and `make ci-flow`, which takes the slice from RTL through placement under the
stage checks, shows each stage check failing on its bad input, proves the placed slice equal to
its RTL, and runs `signoff run --early` on the placed slice and on the top's synthesized
netlist. A clean run takes about 20 minutes.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model-test` | the reference model's self-test |
| `make model` | the Murphi protocol models (not in CI) |
| `make place-slice`, `make place-top` | synthesis and layout of each level through placement |
| `make route-slice` | the slice's clock tree, global and detailed routes |
| `make ci-flow` | the flow part of CI |
| `make ci` | all of CI |

Build results go to `build/`, which is never committed.
