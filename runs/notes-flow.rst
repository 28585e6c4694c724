Flow run notes
==============

These notes cover the first placements of both levels, from the RTL as it stood on the first
slice and top commits. Each level was synthesized at the slow corner and placed with the
flow's stages: floorplan (pins, taps, grid), scan swap, global placement, scan stitching and
placement repair. Timing is read at placement with ideal clocks, on estimated wires, at SS with
5% derates and 27 ps of setup uncertainty. No clock tree, routing or extraction was run, so
every slack below is an estimate and hold is not judged.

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

Slice: scan outputs
-------------------

The lockup latch at the end of each chain first stood beside the chain's last flop. Its
output reached the scan output port half a cycle after the falling edge, across up to 177 um,
and chain 15 missed by 116 ps in the functional mode, where the unconditional SI setup arc of
``SDFHx1`` keeps the scan paths timed. Each latch now stands at the next segment's entry (the
scan output port, or a slice's scan input at the top), so that the long wire lies on the
flop-to-latch path, which has the whole cycle. Each chain also runs out from the scan ports
and back, so that both its ends lie near them. No scan path fails in the slice.

Slice placed: figures
---------------------

The table gives the last slice run, on the RTL of the working tree at that time (the output
queue and tag array had changed since the first runs).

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

At 53%, the synthesized cells with scan flops and the SRAMs (12,225 um2) need a core of
23,070 um2, that is an outline of about 120 x 195 um. The outline stays at 181.44 um until the
RTL is frozen.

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

Not run or not judged
---------------------

* Clock tree, routing, extraction, hold, the IR drop and every whole sign-off run: the flow
  stops at placement.
* The top's placement rests on the slice's views from placement, without the slice's tree.
* The scan chains are checked structurally by ``flow/check_floorplan.py``; no shift
  simulation was run.
* The top's placement picture and congestion were read only for the slices' placement and
  the pins; the spine was not tuned.
