Flow run notes
==============

These notes cover the placements of both levels, from the first slice and top commits to
commit 21497c4 (the spine's path fix), and the slice's first clock tree and routes. Each level
was synthesized at the slow corner and placed with the flow's stages: floorplan (pins, taps,
grid), scan swap, global placement, scan stitching and placement repair. Timing is read at SS
with 5% derates and 27 ps of setup uncertainty, with ideal clocks and estimated wires up to
placement. No extraction was run, so every slack below is an estimate, and hold is judged only
on the slice after its clock tree, at the slow corner.

LINES trial
-----------

The specification sets LINES (lines per slice, 40 to 64 in steps of 4) at first synthesis, to
come nearest 25,000 cells per slice. ``make lines-trial`` synthesizes the slice with the flow's
synthesis script on a copy of the slice RTL for each value in ``build/flow_lines/LINES/``, where
only the localparam in ``dtc_pkg.sv`` differs. Each value is synthesized twice: flat, as the
flow does, and with the units kept apart (``SYNTH_UNITS=1``), whose cell report goes unit by
unit. Both give the same totals. The counts below are from commit 21497c4, whose slice RTL is
that of the three-entry response queue and the way-gated tag array.

All cells, as synthesis reports them (the four SRAMs included):

============================ ======== ======== ======== ========
unit                         40       48       56       64
============================ ======== ======== ======== ========
``dtc_slice`` (own cells)    2,635    2,737    2,767    3,020
``dtc_data``                 4,357    4,357    3,844    3,378
``dtc_hazard``               131      133      131      132
``dtc_miss``                 311      301      304      302
``dtc_repack``               6,492    6,511    6,495    6,515
``dtc_slice_clock``          13       13       13       13
``dtc_slice_inq``            7,630    7,628    7,630    7,629
``dtc_slice_out``            2,874    2,876    2,894    2,872
``dtc_tag``                  3,771    4,483    5,299    6,066
total                        28,214   29,039   29,377   29,927
============================ ======== ======== ======== ========

Without inverters and buffers (synthesis leaves buffering to the layout, so only inverters
go):

============================ ======== ======== ======== ========
unit                         40       48       56       64
============================ ======== ======== ======== ========
``dtc_slice`` (own cells)    1,559    1,571    1,681    1,933
``dtc_data``                 2,709    2,708    2,713    2,755
``dtc_hazard``               120      122      120      121
``dtc_miss``                 270      262      265      266
``dtc_repack``               6,168    6,179    6,172    6,175
``dtc_slice_clock``          12       12       12       12
``dtc_slice_inq``            7,022    7,023    7,024    7,022
``dtc_slice_out``            2,786    2,780    2,797    2,780
``dtc_tag``                  2,956    3,540    4,129    4,714
total                        23,602   24,197   24,913   25,778
============================ ======== ======== ======== ========

Only the tag array grows with LINES, by about 290 cells (all) or 145 (without inverters) for
each 4 lines. The data unit at 40 and 48 lines has about 1,000 more inverters than at 64. Counted
with every cell, no legal value comes near 25,000 and 40 is nearest (28,214). Counted without
inverters, 56 is nearest (24,913) and 64 is 778 over. Each count holds 16 tie cells and the
13,554 flops (at 64) that the keep-register policy holds under their own names. The choice of
count, and so of LINES, is open. The flow uses 64 until it is made.

The top's synthesis on commit 21497c4 (with the spine's path fix) has 28,003 cells, of which 8
are slices, 6,934 inverters, no buffers and 2 tie cells, so 21,061 cells without inverters and
buffers; 11,632 are flops. On the commit before (72e1f52) it had 26,808.

Slice: pins beside the SRAM row
-------------------------------

The first placement of the real slice spread its 1,731 pins over the whole spine edge, 1 to
180 um. It missed timing and could not route:

.. code-block:: text

   wns max -191.45
   [WARNING GRT-9012] 20% of the die asks for more than detailed routing can fill, up to 401%
   near (100.3, 58.1) um. With 28559 tracks over 115% and 14222 gcell edges short of free tracks

The SRAMs block M1 to M4 over the south 84 um, so nothing can cross them sideways. The L2
pins, which stood beside the SRAM row, and SRAM 3's own pins all had to climb through the
16 um east of SRAM 3 to reach their logic, on about 580 usable tracks for over 830 wires. The
pins now stand on the 95 um of the spine edge above the SRAM row (``PIN_LOW`` = 86 um), which
holds them at 41% of the M2 and M4 tracks, as the plan allows.

The next run still crowded the mouth of the last channel, where the 4 um strip between
SRAM 3's channel and the spine edge filled with cells. The soft blockage of the last channel
now runs on to the core's east edge.

==================================== ============= ============ ==========
run                                  WNS (ps)      TNS (ns)     congestion
==================================== ============= ============ ==========
pins on the whole edge               -191          -47.1        20% of the die over, up to 401%
pins above the SRAM row              -132          -13.4        10% over, up to 138%
and the last channel kept free       -129          -21.9        5% over, up to 132%, 0 edges short
==================================== ============= ============ ==========

Slice outline at 53%
--------------------

The plan places the slice's cells and SRAMs at 53% of its core, in an outline of 1:1.5 whose
long side is the spine edge. With the RTL of commit 21497c4 at LINES = 64, the cells after the
scan swap (29,923 cells, taps left out) take 6,713.7 um2 and the four SRAMs 5,617.9 um2, so
12,331.6 um2 in all, which needs a core of 23,267 um2. With a core margin of 0.54 um on each
side and a height of 1.5 times the width, that is an outline of 125.4 x 188.2 um.

The top stands the slices on a 2.16 um grid, which keeps their M2 and M4 pins on its tracks,
so the height must be a multiple of 2.16 um. The width must be a multiple of the 0.054 um site
and of the 0.048 um M5 pitch, that is of 0.432 um. Both hold, at exactly 1:1.5, for a height
of 6.48 um times k and a width of 4.32 um times k:

====== ================= ============= =============
k      outline (um)      core (um2)    utilization
====== ================= ============= =============
28     120.96 x 181.44   21,622        57.0%
29     125.28 x 187.92   23,206        53.1%
30     129.60 x 194.40   24,846        49.6%
====== ================= ============= =============

The slice is now 125.28 x 187.92 um. The four SRAMs and their channels share the wider core:
each channel is 13.716 um (254 sites) where it was 12, so that the last channel keeps the
16.1 um that it had. The pins keep their low end at 86 um and spread up to 186.9 um.

The top grows with it. Its width is two slices, the 80 um spine and the two core margins,
2 x 125.28 + 80 + 1.08 = 331.64 um. Its height is the two 41.04 um bands, four slices and
three 6.48 um channels between them, 82.08 + 4 x 187.92 + 3 x 6.48 = 853.2 um. The channels
stay at 6.48 um, within the 10 um limit, and the slices stay on the 2.16 um grid (their rows
start at 41.04 + 194.4 n um).

Both levels were placed again from the same RTL (commit 21497c4) and settings:

=================================== ================== ==================
figure                              before             after
=================================== ================== ==================
slice outline (um)                  120.096 x 181.44   125.28 x 187.92
slice core utilization, cells and   57.4%              53.1%
SRAMs
slice placed utilization (cells,    59.9%              55.3%
taps, SRAMs, repair)
slice WNS / TNS                     -44.3 ps / -0.41   -16.1 ps / -0.02
                                    ns                 ns
slice congestion at placement       10% of the die     none over 100%;
                                    over, up to 132%   1,358 edges over
                                                       the adjusted
                                                       capacity, all
                                                       with free tracks
top die (um)                        321.272 x 827.28   331.64 x 853.2
top WNS / TNS                       -292 ps / -23.0    -270 ps / -29.0
                                    ns                 ns
top failing register groups         79                 88
=================================== ================== ==================

The slice's last failing path is still the re-pack select, ``u_repack.line_samples`` to
``u_repack.l2_wr_data``, now at -16 ps. At the top the worst path improved and the total got
worse: the spine is 26 um longer, and the depth-test and L2 port paths of the table above
still lead its misses (``dt_req_valid`` to ``u_dt_port.u_skid.skid_select`` at -270 ps).

If LINES is set below 64, the area of the cells with scan flops falls by about 70 um2 for each
4 lines, 420 um2 from 64 to 40 (from the trial's synthesis areas). The outline could go one
step of k down only if it fell by 870 um2, which no legal value gives, so the outline holds for
any LINES: at 40 it would be 51.3% full, and at 56 (nearest 25,000 cells without inverters)
52.6%.

Slice: scan outputs
-------------------

The lockup latch at the end of each chain first stood beside the chain's last flop. Its
output reached the scan output port half a cycle after the falling edge, across up to 177 um,
and chain 15 missed by 116 ps in the functional mode, where the unconditional SI setup arc of
``SDFHx1`` keeps the scan paths timed. Each latch now stands at the next segment's entry (the
scan output port, or a slice's scan input at the top), so that the long wire lies on the
flop-to-latch path, which has the whole cycle. Each chain also runs out from the scan ports
and back, so that both its ends lie near them. No scan path fails in the slice.

Slice placed: figures on the first outline
------------------------------------------

The table gives the last slice run on the first outline, on the RTL of the working tree at that
time (the output queue and tag array had changed since the first runs). The outline has since
grown (see Slice outline at 53%).

============================== =========================================================
item                           figure
============================== =========================================================
outline                        120.096 x 181.44 um, core 21,466 um2
cells (no taps, no macros)     33,951, of which 13,554 scan flops
threshold voltage              LVT 43.2%, RVT 46.0%, SLVT 10.9% (limit 32%)
utilization                    59.7% of the core (cells, taps and macros); 57% for the
                               synthesized cells with scan flops and the SRAMs
worst slack                    -44.3 ps (limit -45 ps), TNS -0.41 ns, 1 register failing
congestion                     10% of the die over capacity, up to 132%, no gcell edge short
scan                           16 chains of 847 or 848 flops, each ending in ``DLLx1``
run time                       29 s from RTL to placement on 8 threads
early sign-off                 SIGNOFF PARTIAL: lock, placement (taps), exceptions,
                               constrained and sdc pass in both modes
============================== =========================================================

The last failing register is the re-pack select:

.. code-block:: text

   Startpoint: u_repack.line_samples[1]$_DFFE_PP_
   Endpoint: u_repack.l2_wr_data[158]$_DFF_P_
   377 ps of logic, 292 ps of buffers, 151 ps of wire, 47 um
   slack -44.3

``line_samples`` selects the re-pack of all 256 bits of ``l2_wr_data``, so most of its time
goes to the buffer tree of the select. Registering a copy of the select for each quarter of
the word (in the RTL, since synthesis keeps every register as written) would give it room.

Earlier runs of the slice failed on ``rsp_ready`` only (8 registers, -129 ps):

.. code-block:: text

   Startpoint: rsp_ready (input port clocked by clk)
   Endpoint: u_data.access_data[201]$_DFF_P_
   273 ps outside, 15 cells (AO32, AND3, AND2x4, OR2, OA331 ...), 434 ps of logic,
   146 ps of buffers, 133 ps of wire, 157 um
   slack -129.0

It stalled the tag stage (``u_tag.dirty``, ``u_tag.lru``) and the data stage
(``u_data.access_data``) through one cone of logic, where the plan has every slice port
registered inside the slice. With the later output queue only ``u_out.read_select`` still
met it, at -4 ps.

Top: placement
--------------

The top was placed on the placed slice's views (one corner a session, ideal clocks inside
the slice too). Four changes followed the first runs:

* The first run put each chain's end in the northernmost slice while its scan output port
  stands on the south edge, 737 um away (-695 ps). The chain now climbs the west column and
  comes down the east one, and the spine's bands run out from the scan ports and back.
* A chain then still ended on a slice's lockup latch, half a cycle before the edge, about
  170 um from its port (-104 ps against the 25% output budget). Each chain that passes the
  slices now ends on a spine flop kept back beside its port, and no scan port fails.
* The placer pulled register stages far from their rows (``u_ret.u_middle`` sat at y = 184 um
  instead of the middle, ``u_l2_port.u_lower_trunk`` beside row 3 instead of row 1). Global
  placement now starts the spine's register stages at their places in the pipeline plan
  (``SPINE_GUIDES`` in ``flow/dtc.cfg``) and goes on from there.
* The APB side's held address and data registers reach the core through the descriptor read
  mux. They now have a bound of two core periods, since the core reads them only after the
  request has passed its two synchronizer stages; the single-bit crossings keep one period.

========================================== ============= ============ ======== =====
run                                        WNS (ps)      TNS (ns)     failing  RTL
========================================== ============= ============ ======== =====
first placement                            -695          -155.6       61       A
chains out and back                        -469          -124.9       42       A
all four changes, register stages free     -500          -221.4       47       F
all four changes                           -378          -98.8        42       F
========================================== ============= ============ ======== =====

A is the first top commit and F a later state of the working tree; the RTL owners changed the
RTL several times between these runs, so only rows on the same RTL compare. The last two rows
differ only in the register-stage guides, from the same floorplan and netlist. The tail flops
took the worst scan output from -104 ps to no failure, and the two-period bound took the held
APB data path from -201 ps (at one period) to -48 ps; each was measured on the run before and
after its change, one RTL state apart.

The top misses by far. The worst paths of the run with the tail flops (one RTL state before F),
for the RTL owners (times in ps):

================================================ ================================================ ======= ====== ====== ======= ======
start                                            end                                              slack   logic  buffer wire    length
================================================ ================================================ ======= ====== ====== ======= ======
slice 0 output (``l2_wr_valid``)                 ``u_l2_port.u_upper_trunk.pointer[2]``           -395    594    347    165     372 um
slice 0 output                                   ``u_l2_port.u_upper_trunk.grant[3]``             -367    550    379    150     399 um
``u_l2_port.u_line_addr.select_pitch[0]``        ``u_l2_port.u_line_addr.product[23]``            -358    792    199    161     221 um
``l2_wr_ready``                                  ``u_l2_port.u_wr_buffer.read_pointer``           -263    111    430    127     24 um
``u_l2_port.u_rreq_buffer.room``                 ``u_l2_port.u_line_addr.select_base[13]``        -238    308    536    165     299 um
slice 4 output                                   ``u_ret.u_south.pointer[2]``                     -193    676    59     183     248 um
``l2_rreq_ready``                                ``u_l2_port.u_rreq_buffer.read_pointer``         -191    128    390    107     95 um
``u_l2_port.u_lower_trunk.grant[0]``             ``u_lower_trunk.g_slot[*].data[166]``            -181    79     650    221     187 um
``u_apb.request_address[5]``                     ``u_regs.response_data[2]`` (bound 1818)         -48     569    792    401     757 um
================================================ ================================================ ======= ====== ====== ======= ======

* The write trunk's merges arbitrate on the slices' ``l2_wr_valid`` in the cycle that it
  crosses the spine, 20 cells deep over 370 to 400 um. The slices' outputs should meet a
  register in the spine before any arbitration.
* The line address multiplies a tile by a pitch in one cycle (a chain of full adders); it
  needs a second stage.
* The L2 ready pins reach each output buffer's read pointer through 300 to 450 ps of
  buffers: the pointer's loads (the 2:1 output mux of 256 bits) hang on it. The plan's rule
  (ready reaches only the pointer and count flops) holds, but the pointer itself needs copies
  or a narrower load.
* The merge grants select 256 to 540 bits and drive them 190 to 400 um in the same cycle,
  so most of their time goes to buffers.
* The descriptor read mux for APB reads spreads over 757 um of wire, because the
  descriptors sit where their readers pull them; its registers are guided to the south band,
  but the mux cells follow the line-address unit.

The clock is ideal at both levels here. The plan balances the top's tree to each slice's own
insertion delay, which these views do not carry yet, since they come from the placed slice.

Top: after the spine's path fix
-------------------------------

Commit 21497c4 staged the line-address multiply, registered the picks beside each row and cut
the select fan-outs. The top was synthesized again and placed from the same floorplan and
guides as the last row above (``make place-top report-top``):

================================= ============= ============ ========= ============
run                               WNS (ps)      TNS (ns)     failing   cells placed
================================= ============= ============ ========= ============
all four changes, RTL F           -378          -98.8        42        not kept
spine fix, commit 21497c4         -292          -23.0        79        58,994
================================= ============= ============ ========= ============

The failing count is the number of register groups in ``3_place_failing.tsv``, which counts a
bus once. It rose because many more endpoints now fail by a little (58 of 79 by less than
70 ps). Global routing found 32 gcell edges over the adjusted capacity, all with free tracks.
The worst paths (times in ps):

========================================== ============================================== ======= ===== ====== ==== ======
start                                      end                                            slack   logic buffer wire length
========================================== ============================================== ======= ===== ====== ==== ======
``dt_rsp_ready`` (input, 364 outside)      ``u_ret.u_south.pointer[1]``                   -292    405   130    220  333 um
``l2_wr_ready`` (input, 409 outside)       ``u_l2_port.u_wr_buffer.read_select[0]``       -235    104   422    131  456 um
``dt_req_valid`` (input, 364 outside)      ``u_dt_port.u_skid.skid_select[2]``            -210    98    408    155  553 um
``l2_wr_ready``                            ``u_l2_port.done_upper[3]``                    -191    110   327    154  442 um
slice 6 ``l2_rreq_valid``                  ``u_l2_port.rreq_pointer[2]``                  -154    537   252    97   338 um
``u_ret.u_south.select[7]``                ``u_ret.u_south.g_slot[0].data[238]``          -153    194   401    336  546 um
``u_l2_port.u_line_addr.select_pitch``     ``u_l2_port.u_line_addr.partial[2][13]``       -150    671   119    154  228 um
``l2_rreq_ready``                          ``u_l2_port.u_rreq_buffer.read_select[1]``     -144    115   278    152  469 um
``u_l2_port.u_line_addr.partial[0]``       ``u_l2_port.u_line_addr.product[23]``          -140    850   0      81   54 um
``u_l2_port.u_rreq_buffer.room``           ``u_l2_port.u_line_addr.select_base[21]``      -123    194   510    204  585 um
slice 2 ``l2_wr_data``                     ``u_l2_port.u_lower_trunk.g_slot[1].data[56]`` -94     79    524    193  632 um
========================================== ============================================== ======= ===== ====== ==== ======

* The ready and valid ports of the depth-test and L2 interfaces keep 545 and 500 ps inside,
  but their registers' selects fan out over 300 to 550 um, so buffers take most of that. The
  pointer of ``u_ret.u_south`` sits 330 um from ``dt_rsp_ready``.
* The read request path from slice 6 to ``u_l2_port.rreq_pointer`` still spends 537 ps in
  logic after the slice's own output time.
* The second stage of the line-address multiply (``partial`` to ``product``) is 850 ps of logic
  alone, 54 um long: it needs one more stage or a faster adder.
* The return slots' data capture (``u_ret.u_south.g_slot``) and the lower trunk's slots still
  select wide words over 550 to 630 um.

Slice: clock tree and routes
----------------------------

The slice now goes on past placement (``make route-slice``), on the 125.28 x 187.92 um
outline. Each stage saves a database and a DEF.

* Clock tree (``4_1_cts``). The root clock gate ``u_clock.u_root_gate.u_icg`` is the only load
  of ``clk``. It is moved beside the clk pin, at (121.55, 87.75) um, and fixed there, and the
  tree is built behind it on the gated clock, with LVT buffers, clock wires priced on M5 and a
  skew limit of 40 ps. The tree has 676 buffers, 12 levels, a latency of 327 to 345 ps and
  18 ps of skew.
* Repair after the tree (``4_cts``). The port budgets are read against the tree's mean
  arrival. Setup repair met every path, and hold repair (10 ps margin, slow corner) added
  4,233 buffers, nearly all on the scan paths from QN to SI.
* Global route (``5_1_grt``), then repair on the routes and an incremental route. The route
  has no overflow, which would stop the stage: 939 gcell edges exceed the adjusted capacity,
  up to 144%, all with free tracks. ``5_1_grt_congestion.png`` maps them (yellow to 100%,
  orange to 115%, red to 130%, dark red beyond). They lie along the north edge of the SRAM row
  and at the east edge beside the request pins, and detailed routing starts only after the
  map is drawn.
* Detailed route (``5_2_route``), M2 to M5, in 224 s on 8 threads. It ended with no
  violations (``Number of violations = 0``), and ``check_placement`` and the grid check passed.
* Timing on the extracted routes (``make report-route-slice``), from the kit's extraction
  rules.

================================== =============== =============== ===============
stage                              WNS (ps)        TNS (ns)        hold WNS (ps)
================================== =============== =============== ===============
placement (estimated wires)        -16.1           -0.02           not judged
clock tree and repair              0 (met)         0               met (10 ps kept)
global route, before repair        -433.4          -20.9           -67.5
global route, after repair         -105.5          -4.6            15.6
detailed route, extracted          -494.2          -6.5            12.7
================================== =============== =============== ===============

Hold is judged at the slow corner only. After routing one slew limit fails
(``rebuffer8866/A``, 358 ps against 320).

The global route shows the floorplan's weak point. SRAM 0, the westernmost, drives
``u_out.g_entry[*].held_data`` at the spine edge over 265 um of routed wire, which takes
450 ps. Its clock also arrives 62 ps after the capturing flops':

.. code-block:: text

   Startpoint: u_data.g_lane[0].u_sram.u_ram
   Endpoint: u_out.g_entry[1].held_data[403]$_DFF_P_
    374.4  clock network delay (propagated)
    239.8  u_data.g_lane[0].u_sram.u_ram/rd_out[19] (fakeram_256x128)
    251.9  rebuffer9579/Y (INVx2_ASAP7_75t_SL)
    240.6  rebuffer9580/Y (INVx4_ASAP7_75t_SL)
   -105.5  slack (VIOLATED)

Three register groups fail there, all from SRAM 0. After detailed routing the same nets are
worse, and seven register groups fail, all on SRAM 0's read data (``rd_out``), which also
reaches ``u_repack.g_evict_row[*].row_held``. The routed wire from its pins takes 957 ps:

.. code-block:: text

   Startpoint: u_data.g_lane[0].u_sram.u_ram
   Endpoint: u_out.g_entry[2].held_data[385]$_DFF_P_
    239.8  u_data.g_lane[0].u_sram.u_ram/rd_out[1] (fakeram_256x128), fanout 6, 95.7 fF
    997.2  _31178_/Y (AO32x1_ASAP7_75t_R)
   -494.2  slack (VIOLATED)

The read data of SRAM 0 leaves it on M4 into its channel, where M2 to M4 are blocked by the
SRAMs on either side, and fans out to cells 120 to 280 um away; repair on the global routes
did not see the detour that detailed routing took. A register for each SRAM's read data at the
mouth of its channel (in the RTL), or the SRAMs ordered so that the one whose data goes
furthest stands nearest the spine edge, would shorten these wires. Clocking the SRAMs from
their own early branch would give back the 62 ps of late clock seen at the global route.

Early sign-off
--------------

``signoff run --early`` on the placed DEF of each level (the slice with a design description
of its own RTL, since ``designs/dtc_slice.json`` did not exist yet):

.. code-block:: text

   dtc_slice: PASS lock, placement, exceptions, constrained, sdc (20 of 20)
              SIGNOFF PARTIAL, timed_endpoints=54896 exceptions=2
   dtc:       PASS lock, placement, exceptions, constrained, sdc (21 of 21)
              SIGNOFF PARTIAL, timed_endpoints=60252 exceptions=10 excepted_endpoints=1832

The slice's first early run failed the sdc check (``no [[timing.port]] gives input_ns``),
because the slice's port budgets are the team's and no limits file held them; they now stand
in ``signoff/dtc_slice.toml`` (30% each way, drivers and loads as at the top).

Stage checks
------------

Each layout stage now stops, with the reason in its ``.out`` file, on four kinds of fault:

* A gap in the constraints. Each stage runs ``check_setup`` after reading the SDC
  (unconstrained endpoints, missing port delays, unclocked registers, loops, clocks). Between
  the scan swap and stitching the open scan inputs are not counted as endpoints, and stitching
  checks them once the chains are in.
* A constraint that matches nothing. The router runs in its strict mode, which turns a missing
  object, an empty exception list or an empty filter into an error (``tools/README.rst``).
* An illegal macro. Each saved stage checks that every macro is fixed, inside the core, apart
  from the others, in an orientation that its LEF allows, and has its signal pins on the
  tracks of their layer.
* An open supply pin. Each saved stage checks that every supply pin of every instance lies on
  a net of its type, after the grid and each ``global_connect``. Placement repair also runs
  ``check_power_grid`` and ``check_placement``.

``make test-flow-checks`` runs one stage of the slice on a bad input for each kind, from
``tests/cases/``, and passes only if the stage stops and names the fault:

================================ ================= ==================================
bad input                        stage             fault
================================ ================= ==================================
``slice_unconstrained.sdc``      floorplan         ``idle`` left untimed
``slice_unmatched.sdc``          global placement  false path to ``rsp_dta[*]``
``slice_macro_off_track.tcl``    scan swap         SRAM 2 lifted 10 nm
``slice_open_supply.tcl``        global placement  VDD of a tap and an SRAM opened
================================ ================= ==================================

The stages printed, in the same order:

.. code-block:: text

   check_setup: 1 unconstrained endpoint(s), first idle.
   port 'rsp_dta[*]' not found.
   macro check: u_data.g_lane\[2\].u_sram.u_ram has 267 pins off the tracks, first rd_out[0]
     on M4 at 0.646 um
   supply check: 2 of 72182 supply pins are open or on the wrong net

The strict mode found three faults in the committed flow, which are now mended:

* The top's port budgets filtered each group of ports by direction, and a group of inputs
  alone (``rst_n``) gave an empty filter. The budgets of all four SDC files now sort the ports
  by direction in a loop, and the exceptions are unchanged.
* The top's M8 and M9 straps stood 0.8 um apart, where straps of the die's length need 1.0 um.
* The slice's LEF had no SYMMETRY, so the macro check refused the mirrored slices at the top.
  ``flow/abstract.tcl`` now adds ``SYMMETRY Y``, as the slice's rows mirror about Y as their
  site does.

Equivalence of the placed slice
-------------------------------

``make equiv-slice`` proves the netlist of placement repair (``3_place.odb``, scan flops
stitched, ports buffered) equal to the slice RTL. The netlist leaves out the taps and the scan
outputs, the reference leaves out the scan outputs, and the proof holds ``scan_en`` at 0 after
four cycles of reset. It passes in about 20 s:

.. code-block:: text

   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at constants:
   scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0; ...; golden_x: dont_care;
   control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at
   their pins alone: 4

Two settings weaken the claim. An x of the RTL may take any value, because the input queue
reads past its seventh entry. Glitches on the clock and reset are not judged, because with
that rule on, one clock pin was still undecided after ten minutes, on the synthesized netlist
as on the placed one. The check failed once as it should: with one output buffer of the placed
netlist turned into an inverter it ended ``NOT-EQUIVALENT (exit 1)`` in 83 s. An AND turned
into an OR deep in the logic took 5.5 minutes to be found. Neither damage is kept in CI.

CI run time
-----------

``make ci-flow`` runs, in order: the slice from RTL to placement repair under the stage checks,
``test-flow-checks``, ``equiv-slice``, ``signoff run --early`` on the placed slice's DEF and on
the top's synthesized netlist, and ``test-check``. On a clean build folder, with the
125.28 x 187.92 um outline and nothing else of the flow's running, it passed in 453 s (472 s
on the first outline):

=============================================== ==========
part                                            time
=============================================== ==========
slice synthesis and placement                   50 s
stage checks on bad inputs                      36 s
equivalence                                     20 s
early sign-off, placed slice                    about 240 s
slice views and top synthesis                   about 20 s
early sign-off, top netlist                     about 90 s
=============================================== ==========

The early runs ended ``SIGNOFF PARTIAL`` with lock, exceptions, constrained and sdc passing on
both levels (54,098 timed endpoints in the slice, 39,002 at the top), and the taps passing on
the slice. In CI the step runs beside the other sign-off steps, so it will take longer there.

Not run or not judged
---------------------

* The slice goes on to detailed routing; extraction, hold at the fast corner, the IR drop,
  fill and every whole sign-off run were not run, and the top stops at placement.
* Antennas are not checked: the kit's LEF has no antenna rules.
* The stages after placement are not in CI, and their netlists are not proved equal to the
  RTL. The repair after the tree rebuilt 63 cones of logic.
* Synthesis reads the constraints without the router's strict mode, so a constraint that
  matches nothing stops the layout stages only.
* The top's placement rests on the slice's views from placement, without the slice's tree.
* The scan chains are checked structurally by ``flow/check_floorplan.py``; no shift
  simulation was run.
* The top's placement picture and congestion were read only for the slices' placement and
  the pins; the spine was not tuned.
