# Wold-DTC

Wold-DTC is the depth and stencil cache of one GPU render back-end, on ASAP7 at 1.1 GHz
(909 ps). It holds depth and stencil in eight identical slices: one hardened partition,
`dtc_slice`, placed eight times in two columns of four on either side of a vertical spine,
`dtc`, which holds the depth-test port, the address generator, the request and return trunks,
the L2 port and the APB registers. Each slice holds a 4-way tag array in flops and four
256 x 128 SRAMs (16 KB), 32 SRAMs in all. At the chosen 40 lines a slice caches 10 KB of its
16 KB, so the block caches 80 KB.

<img src="doc/top_final.png" alt="The final top: eight slices, each with its four SRAMs along its south edge, around the spine. Drawn from its GDS by make doc-picture-top" width="240"> <img src="doc/slice_route.png" alt="The routed slice: four SRAMs along the south edge, each with its channel, and the spine edge to the east. Drawn by make doc-picture" width="300">

The interface is specified in [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking and RTL freeze in [doc/plan.rst](doc/plan.rst), the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The run table is [runs/runs.rst](runs/runs.rst)
and the run records are in [runs/notes-flow.rst](runs/notes-flow.rst).

## Status

The design is **not signed off**. Both levels go from RTL to GDS under make, and each has had
a whole sign-off run. Neither run ends in SIGNOFF PASS: both find the same throughput miss in
the gate-level workload run, listed below and in [signoff/pending](signoff/pending). The RTL is
frozen at commit bcd7adf (see the plan), and the late L2 change and the hand-off are not built
yet. The figures below come from the runs and databases named in the tables.

| level | database | setup (SS) | hold (SS / FF) | DRC, LVS | drop | cells | sign-off run |
|---|---|---|---|---|---|---|---|
| `dtc_slice` | `build/dtc_slice`, commit 28f899e | +31.5 ps | +16.4 / +3.7 ps | 0, clean | 0.32% | 28,194 synthesized, 43,885 placed with fill | `slice_1`: 26 checks pass, `gatesim` fails one item, no run record |
| `dtc` | `build/dtc2`, commit 330deed | +54.5 ps | +37.1 / +10.5 ps | 0, clean | VSS 2.52%, over its 2.5% | 35,608 synthesized, 61,060 placed, 82,187 with fill | `top`: 26 checks pass; `gatesim`, `ir` and `levels` fail |

Sign-off figures come from the runs named; `build/signoff/NAME/report.json` holds them all. The
top's layout inputs are unchanged from commit 330deed to this one.

What is open, each with its figure:

* **Throughput after a change of slice.** The bench's `workload` run asserts one beat a cycle on
  a stream to one slice that starts right after a stream over all slices. In about 2% of its
  random traffic (18 of 1,000 RTL seeds; seed 1 and the all-ones start on the slice's final
  netlist in run `slice_1`, seed 2 on the top's synthesized netlist in run `top`) that stream
  loses one cycle, 0.998 beats a cycle. The return merges hold the slice's first responses
  while they drain the other slices' last ones, its three-entry response queue fills, two
  credits come back late, and row 2's credit loop leaves only two spare credits. The cure is
  two more input-queue entries and credits a slice, or merges that pass a newly started slice
  at once; the first costs about 1,200 flops a slice and moves the outline, so it waits for the
  next round. The record is "Slice sign-off: the gate-level workload miss".
* **L2 port margin.** The plan keeps 130 ps of setup slack on the L2 port paths for the late
  change. At placement every L2 group kept at least 158.9 ps (run Z8), but on the final top at
  SS the inputs keep 46.4 ps (`l2_wr`), 74.6 ps (`l2_rreq`) and 124.1 ps (`l2_rdata`), after
  hold buffers on the inputs.
* **Static drop at the top.** VSS drops 2.52% (17.6 mV) in slice 0, against the top's share of
  2.5%, with each slice counted at the 32.64 mW of its own run; VDD is within. Wider VSS straps
  on M8 and M9 or feed points nearer the south-west slices are the next step.
* **The slice's run record** is missing: run `slice_1` was made without `--record`, so the
  top's `levels` check also fails on it.
* Mutant survivors, listed as weaknesses of the bench and not fixed in the design. Run `top`:
  the distribution's pending flag held at 0 (a flush starts a cycle earlier, which the
  specification leaves free) and the north return merge's preference bit inverted (it changes
  only which slice goes first, which is free between slices). Run `slice_1`: the root clock
  gate's test enable inverted (the gate then stays open, which changes power and no function)
  and lane 2's write enable held at 1 while no hit issues, which writes a stale word into lane 2
  of a victim row during its eviction reads; the SRAM returns the old word in that cycle, and
  the refill rewrites the row before the line is valid again. A lockstep run of the real and
  both mutated slices through all twelve bench runs (1,492,320 slice-cycles) showed no
  difference at any defined port value, so neither can have a port-level test. The bench's `workload` run also
  draws its traffic from the simulator's seed, so each simulator build runs another stream under
  the same seed.
* Clean-up: the top's global route, routed repair and clock repair scripts repeat parts of the
  slice's, and the two-slot storage repeats in `dtc_obuf`, `dtc_merge` and `dtc_pair_merge`.
  Folding the scripts waits for the slice's next rerun, since their content stamps would rebuild
  it.
* Antennas are not judged: the kit's LEF has no antenna rules, and sign-off reports the check
  as not applicable. The SRAMs have no layout in the kit and stand in the GDS as their LEF
  pins, which sign-off's DRC and LVS accept as black boxes.
* `LINES` is 40, the legal value nearest 25,000 cells a slice, so the block caches 80 KB in its
  128 KB of SRAM. The slice comes to 28,194 cells at synthesis and the top to 35,608, above the
  specification's estimates of 25,000 and 18,000 and under the ceilings of 50,000 and 36,000.
  Layout adds repeaters on the spine's trunks and hold buffers, so the top holds about 61,000
  cells after placement.

## Targets

| target | limit | measured | where from |
|---|---|---|---|
| core period, slice | 909 ps | +31.5 ps setup, +3.7 ps hold at FF | sign-off run `slice_1` |
| core period, top | 909 ps | placement -23.5 ps (build/dtc2) and -10.4 ps (run Z8), both within -45 ps; final +54.5 ps setup, +10.5 ps hold at FF | `build/dtc2`, sign-off run `top` |
| setup and hold uncertainty | 27 ps, 8 ps | in every SDC | `constraints/` |
| depth-test port delay | 40% (364 ps) | final top: inputs +69.9 ps, outputs +263.5 ps | `build/dtc2/6_final_timing_SS.txt` |
| L2 port delay, base | 45% (409 ps), with 130 ps kept | final top: inputs +46.4 to +124.1 ps, outputs +136.0 to +287.1 ps | `build/dtc2/6_final_timing_SS.txt` |
| slice utilization | 53% | 52.5% of the core after the scan swap; 58.9% after routing, fill aside | plan, RTL freeze; run `slice_1` |
| channels between slices | at most 10 um | 6.48 um | `make layout-targets` on build/dtc2 |
| SLVT share | at most 32% of cells | slice 0.2%, top 7.3%, whole block 1.5% | `make layout-targets` on build/dtc2 |
| idle power | at most 15% of full load | 14.4% (8.692 mW over 60.487 mW, standard cells, TT) | `make idle-power` on build/dtc, the same RTL as build/dtc2 with 10 ps of hold margin |
| static IR drop | slice 0.5%, top 2.5% | slice 0.32%; top VDD within, VSS 2.52% (17.6 mV) | sign-off runs `slice_1`, `top` |
| clock skew and insertion | balanced | slice 24.9 ps skew, 320 ps insertion at SS; top: slice registers 23.8 ps after the spine's mean (614 ps) at SS, 55.5 ps of skew over both | run `slice_1`; `build/dtc2/6_final_clock_SS.txt` |
| scan shift | every chain | all 16 slice chains (799 and 800 flops) and all 17 top chains (88 to 7,462 flops) | `make scan-shift-slice`, `make scan-shift-top` on build/dtc2 |
| reset state | no unknown control output | none unknown, 28 registers at their reset values | `make reset-check-rtl`, `reset-check-slice`, `reset-check-top` on build/dtc2 |
| flat timing | every path, both modes, SS and FF | passes: setup +16.4 ps (func SS), hold +4.1 ps (func and shift FF), both inside the slices and equal to the slice alone; across the boundary at least +80.6 ps setup and +20.2 ps hold | `make flat-timing` on build/dtc2 and build/dtc_slice |
| hit latency | at most 13 cycles | 11 (rows 0 and 1: 9, row 2: 10) | testbench `workload`, `FIGURE hit_latency_cycles` |
| hit throughput | 1 beat a cycle | 1.000 on seed 1, also to one slice; 0.998 in about 2% of traffic | testbench `workload`; see above |
| coverage | 90% of lines and branches | 99.8% and 99.3% | sign-off run `top` |
| cells, slice | about 25,000 (ceiling 50,000) | 28,194 at synthesis | sign-off run `slice_1` |
| cells, top | about 18,000 (ceiling 36,000) | 35,608 at synthesis | sign-off run `top` |

Figures of the slice rest on the kit's abstract and typical-only SRAM model, so its SRAM timing
is an estimate.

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
`signoff run --early` on the placed slice and on the top's synthesized netlist. A clean
clone of commit 5e1aea4 passed all four steps in 9.5 minutes.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs from random register values |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model-test` | the reference model's self-test |
| `make model` | the Murphi protocol models (not in CI) |
| `make place-slice`, `make place-top` | synthesis and layout of each level through placement |
| `make final-slice`, `make views-slice` | the slice to its final database and GDS, and its LEF and Liberty views, one corner a session |
| `make final-top` | the top from placement to its final database and GDS, with the slice placed eight times |
| `make signoff-slice`, `make signoff-top` | the sign-off command on each level |
| `make layout-targets`, `make scan-shift-slice`, `make scan-shift-top`, `make reset-check-rtl`, `make reset-check-slice`, `make reset-check-top`, `make flat-timing`, `make idle-power` | the project's own checks; `make checks-sim-cases` and `make test-sta-checks` show each failing on its bad inputs |
| `make signoff` | all of the above from a clean checkout: every level to GDS, sign-off and the own checks |
| `make ci-flow` | the flow part of CI |
| `make ci` | all of CI |

Build results go to `build/`, which is never committed. Layout runs pin their thread count
(`PNR_THREADS`, 8 by default), since a run repeats exactly at a fixed count.
