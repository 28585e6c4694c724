Wold-DTC integration notes
==========================

Wold-DTC is the depth and stencil cache of one GPU render back-end: 80 KB in eight hardened
slices (``dtc_slice``) around a spine (``dtc``), on ASAP7 at 909 ps, on a die of 329.048 x
844.56 um. You place one copy for each render back-end. The ports, registers and access rules are
specified in the *Wold-DTC interface*, and the structure and floorplan in the *Wold-DTC design
plan*. These notes cover what you need to place the block in the chip and bring it up.

The block is delivered in two revisions. The base revision has the ``l2_`` pins on the north
edge above the spine and an L2 budget of 45%. The late-change revision has them in the east third
of the north edge and a budget of 55%. Neither revision is signed off yet. What stands open is
listed under Pending items. The figures of layout and sign-off in these notes come from the
build of commit a6d4f01 and its whole sign-off runs ``slice_gds``, ``top_gds`` and
``eco_gds``.

Hand-off views
--------------

``make handoff-base`` writes the base revision's views into ``build/handoff/base/`` from the
final top in ``build/dtc``, and ``make handoff-eco`` writes the late change's into
``build/handoff/eco/`` from ``build/dtc_eco``. Each target takes the slice's abstract from the
slice's own build. Neither target runs a layout stage. It stops when a final database, GDS or
view is missing, when the final database is older than the slice's views, and when the GDS is
older than the final DEF or the slice's GDS, since it was then made from something else.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - contents
     - written by
   * - ``dtc.gds``
     - the merged layout, with the slice's layout placed eight times
     - the top's build, copied
   * - ``dtc.lef``
     - the block's abstract: pins, and every layer in use blocked over the whole block
     - the SS session
   * - ``dtc_SS.lib``, ``dtc_TT.lib``, ``dtc_FF.lib``
     - the block's timing view at each corner
     - one session a corner
   * - ``dtc.v``
     - the final netlist, scan stitched, with the slices as ``dtc_slice`` instances
     - the SS session
   * - ``dtc_SS.spef``, ``dtc_TT.spef``, ``dtc_FF.spef``
     - the top's extracted parasitics, slices excluded
     - one session a corner
   * - ``dtc_func.sdc``, ``dtc_shift.sdc``
     - the constraints of each mode, with that revision's budgets
     - the timer, from the project's constraints
   * - ``dtc_slice.lef``, ``dtc_slice_SS.lib``, ``dtc_slice_TT.lib``, ``dtc_slice_FF.lib``,
       ``dtc_slice.gds``
     - the slice's abstract, timing views and layout
     - the slice's build, copied
   * - ``pin_map.rst``
     - the pin map below
     - ``flow/pin_map.py``
   * - ``manifest.txt``
     - every file with its size and MD5 sum, and what its check found
     - ``flow/handoff_manifest.py``

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
timing view is written in a session that has only its own corner loaded, because a session with
several corners gives the fast view the slow clock-to-output. The views are timed on the routed
clock trees, so their insertion delay is in every arc. They carry no driving cell, derate,
uncertainty or port budget, which you add yourself. ``scan_en`` is left free in them, so that your
shift mode finds the scan arcs. The scan paths between registers are left to the shift mode, as
in the block's functional constraints, so the minimum period of ``clk`` in each view comes from
the functional paths. With them, the scan hops between slices, which start on the falling edge,
would set it above 909 ps at SS.

Each SPEF is extracted in its corner's session. The kit has one set of extraction rules, so the
three files hold the same wires and the same total capacitance on every net. Only a few coupling
capacitances differ, in their last digits. The netlist and the SPEF files name every net alike.
Taps, fill cells and decaps have no timing view, so the netlist leaves them out.

The SDC files are not copies of the project's constraint files, which call the sign-off
command's own Tcl for the clock arrival. They are written by the timer with ``write_sdc`` after
it has read the project's constraints on the hand-off's netlist and SS parasitics, so every
budget is already resolved. The target then reads each written file back and fails unless it
gives the same worst setup and hold slack. The base revision's constraints are
``constraints/dtc.sdc`` (func) and ``constraints/dtc_shift.sdc`` (shift). The late change takes
``constraints/dtc_eco.sdc`` for func and the base's shift constraints, because shift gives
every port 25% of its clock in both revisions. ``HANDOFF_ECO_FUNC_SDC`` and
``HANDOFF_ECO_SHIFT_SDC`` name other files. ``HANDOFF_ECO_BUILD`` names another build folder,
and by default follows the ECO's own ``ECO``.

The manifest is written only when every check passes. These check that the LEF, the Liberty
views and the netlist have the same signal pins, that each Liberty view holds its corner's
supply, that its clock-to-output falls from SS to TT to FF and that its minimum period of each
clock is within that clock's period, that each SPEF and SDC names the block, and that the GDS has
``dtc`` as its only top cell with ``dtc_slice`` placed eight times.

To time the block as one cell, read ``dtc_<corner>.lib``. To time inside it, read the kit's
libraries and ``dtc_slice_<corner>.lib``, then ``dtc.v``, ``dtc_<corner>.spef`` and the mode's
SDC. The slices are then seen through their own timing views, so paths inside a slice are not
timed again. The SRAMs have no layout in the kit and stand in the GDS as the pins of their LEF.

Pins
----

Every signal pin is on the south or north edge, on M5 (0.024 um wide) or M7 (0.032 um wide), and
0.5 um deep. Within a port the bits alternate between the two layers. The tables give the first
and last pin centre of each port along its edge, from the west end of the die. The LEF gives
each pin's shape. The late change moves only the ``l2_`` pins.

Base revision:

.. begin pin map base

Written by ``make pin-map-base`` with ``flow/pin_map.py`` from ``build/dtc/6_final.def``. Do not edit it by hand.

======================== ====== ==== ===== ====== ========= =======
port                     dir    pins edge  layers from (um) to (um)
======================== ====== ==== ===== ====== ========= =======
``dt_req_header[63:0]``  input  64   south M5, M7 64.656    74.384
``dt_req_data[511:0]``   input  512  south M5, M7 74.652    154.896
``dt_req_valid``         input  1    south M5     109.596   109.596
``dt_req_ready``         output 1    south M7     109.776   109.776
``dt_req_last``          input  1    south M5     109.932   109.932
``rst_n``                input  1    south M7     157.200   157.200
``clk``                  input  1    south M5     157.212   157.212
``pclk``                 input  1    south M5     157.500   157.500
``presetn``              input  1    south M7     157.520   157.520
``scan_en``              input  1    south M5     157.788   157.788
``scan_in[16:0]``        input  17   south M5, M7 157.840   160.400
``scan_out[16:0]``       output 17   south M5, M7 160.572   162.972
``apb_penable``          input  1    south M7     165.264   165.264
``apb_psel``             input  1    south M5     165.324   165.324
``apb_paddr[11:0]``      input  12   south M5, M7 165.584   167.484
``apb_pwrite``           input  1    south M5     165.612   165.612
``apb_pwdata[31:0]``     input  32   south M5, M7 167.504   172.380
``apb_prdata[31:0]``     output 32   south M5, M7 172.560   177.324
``apb_pslverr``          output 1    south M5     177.612   177.612
``apb_pready``           output 1    south M7     177.616   177.616
``dt_rsp_data[511:0]``   output 512  south M5, M7 179.964   259.984
``dt_rsp_valid``         output 1    south M5     222.156   222.156
``dt_rsp_ready``         input  1    south M7     222.160   222.160
``dt_rsp_tag[27:0]``     output 28   south M5, M7 260.304   264.348
``l2_rreq_addr[31:0]``   output 32   north M5, M7 126.608   130.704
``l2_rreq_valid``        output 1    north M7     128.656   128.656
``l2_rreq_ready``        input  1    north M5     128.796   128.796
``l2_rreq_id[2:0]``      output 3    north M5, M7 130.668   130.960
``l2_rdata_data[255:0]`` input  256  north M5, M7 133.136   164.652
``l2_rdata_valid``       input  1    north M7     148.816   148.816
``l2_rdata_ready``       output 1    north M5     149.052   149.052
``l2_rdata_last``        input  1    north M7     149.072   149.072
``l2_rdata_id[2:0]``     input  3    north M5, M7 164.688   164.944
``l2_wr_addr[31:0]``     output 32   north M5, M7 167.120   170.832
``l2_wr_data[255:0]``    output 256  north M5, M7 171.036   202.448
``l2_wr_valid``          output 1    north M5     184.668   184.668
``l2_wr_ready``          input  1    north M7     184.784   184.784
``l2_wr_last``           output 1    north M5     184.908   184.908
======================== ====== ==== ===== ====== ========= =======

.. end pin map base

Late-change revision:

.. begin pin map eco

Written by ``make pin-map-eco`` with ``flow/pin_map.py`` from ``build/dtc_eco/6_final.def``. Do not edit it by hand.

======================== ====== ==== ===== ====== ========= =======
port                     dir    pins edge  layers from (um) to (um)
======================== ====== ==== ===== ====== ========= =======
``dt_req_header[63:0]``  input  64   south M5, M7 64.656    74.384
``dt_req_data[511:0]``   input  512  south M5, M7 74.652    154.896
``dt_req_valid``         input  1    south M5     109.596   109.596
``dt_req_ready``         output 1    south M7     109.776   109.776
``dt_req_last``          input  1    south M5     109.932   109.932
``rst_n``                input  1    south M7     157.200   157.200
``clk``                  input  1    south M5     157.212   157.212
``pclk``                 input  1    south M5     157.500   157.500
``presetn``              input  1    south M7     157.520   157.520
``scan_en``              input  1    south M5     157.788   157.788
``scan_in[16:0]``        input  17   south M5, M7 157.840   160.400
``scan_out[16:0]``       output 17   south M5, M7 160.572   162.972
``apb_penable``          input  1    south M7     165.264   165.264
``apb_psel``             input  1    south M5     165.324   165.324
``apb_paddr[11:0]``      input  12   south M5, M7 165.584   167.484
``apb_pwrite``           input  1    south M5     165.612   165.612
``apb_pwdata[31:0]``     input  32   south M5, M7 167.504   172.380
``apb_prdata[31:0]``     output 32   south M5, M7 172.560   177.324
``apb_pslverr``          output 1    south M5     177.612   177.612
``apb_pready``           output 1    south M7     177.616   177.616
``dt_rsp_data[511:0]``   output 512  south M5, M7 179.964   259.984
``dt_rsp_valid``         output 1    south M5     222.156   222.156
``dt_rsp_ready``         input  1    south M7     222.160   222.160
``dt_rsp_tag[27:0]``     output 28   south M5, M7 260.304   264.348
``l2_rreq_addr[31:0]``   output 32   north M5, M7 220.368   226.192
``l2_rreq_valid``        output 1    north M7     223.504   223.504
``l2_rreq_ready``        input  1    north M5     223.548   223.548
``l2_rreq_id[2:0]``      output 3    north M5, M7 226.140   226.512
``l2_rdata_data[255:0]`` input  256  north M5, M7 229.776   274.284
``l2_rdata_valid``       input  1    north M7     251.856   251.856
``l2_rdata_ready``       output 1    north M5     252.156   252.156
``l2_rdata_last``        input  1    north M7     252.176   252.176
``l2_rdata_id[2:0]``     input  3    north M5, M7 274.320   274.704
``l2_wr_addr[31:0]``     output 32   north M5, M7 277.776   283.856
``l2_wr_data[255:0]``    output 256  north M5, M7 283.884   327.824
``l2_wr_valid``          output 1    north M5     302.652   302.652
``l2_wr_ready``          input  1    north M7     302.800   302.800
``l2_wr_last``           output 1    north M5     302.988   302.988
======================== ====== ==== ===== ====== ========= =======

.. end pin map eco

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - port
     - period or level
     - at the boundary
   * - ``clk``
     - 909 ps, 10 ns in shift
     - Enters at the south edge beside the spine. The block's tree is balanced to the slices'
       insertion delay, and its budgets count from the mean arrival at its registers.
   * - ``pclk``
     - 10 ns
     - Asynchronous to ``clk``. It serves only the APB slave in the south band.
   * - ``rst_n``
     - active low, at least 8 ``clk`` cycles
     - Asserted and released at any time, with ``clk`` running. It is synchronized inside the
       block, and every flop takes it synchronously. The slices' flops take it five ``clk``
       edges after it is sampled (two synchronizer stages, the row register, the slice's own
       register and the flop).
   * - ``presetn``
     - active low, at least 4 ``pclk`` cycles
     - The same with ``pclk``. The APB flops take it three ``pclk`` edges after it is sampled.

When both resets are applied together, as at power-up, ``rst_n`` must not rise before
``presetn`` has been low for 4 ``pclk`` cycles, because the core side samples the APB side's
request as soon as its own reset ends. Reset the depth-test unit and the L2 partner with the same
``rst_n``, because a core reset discards every transfer in flight on those ports. What a reset of
one domain alone does is given in the *Wold-DTC interface*, section Resets.

The block's own constraints add 27 ps of setup and 8 ps of hold uncertainty to both clocks and
derate every delay by 5% each way.

Port budgets
------------

Each budget is the share of the period that your side may use. It counts from the mean clock
arrival at the block's registers on the routed tree, which the written SDC names as the clock pin
of the register nearest that mean (``-reference_pin``). The minimum delay is 0 on every port, so
your side needs no hold margin beyond its own. The block was closed with its inputs driven by a
``BUFx4_ASAP7_75t_R`` and its outputs loaded with 10 fF.

================================= ============= =================================
ports                             clock         budget outside the block
================================= ============= =================================
``dt_req_``, ``dt_rsp_``          ``clk``       40%, 364 ps
``l2_`` (base)                    ``clk``       45%, 409 ps
``l2_`` (late change)             ``clk``       55%, 500 ps
``apb_``                          ``pclk``      50%, 5 ns
``rst_n``, scan chains 0 to 15    ``clk``       25%, 227 ps
``presetn``, scan chain 16        ``pclk``      25%, 2.5 ns
every port in shift               its own clock 25%, 2.5 ns
================================= ============= =================================

Note that the hand-off's SDC finds that mean among the spine's registers alone, because it sees
each slice through its timing view. Sign-off reads the block flat and counts the slices'
registers too, whose mean arrival differs from the spine's (1.4 ps before it at SS in the final
top). Its reference lies up to that much apart from the SDC's, which moves the block's inputs'
and outputs' time by as much against what the SDC gives.

Every ``ready`` output comes straight from a register (``dt_req_ready``, ``l2_rdata_ready``),
and every ``ready`` input reaches only a buffer's pointer and count flops. The block has no
combinational path from an input to an output.

L2 move and its ECO
-------------------

The GPU floorplan moves the L2 crossbar stop east. The late-change revision follows it: the
``l2_`` pins move from above the spine to the east third of the north edge (x = 219.365 to
329.048 um), and the L2 budget goes from 45% to 55%. It is made by an ECO on the base
revision's routed database, which re-places only the L2 port's buffers and re-buffers their nets
in the north band's east third, kept free for it. The ECO adds or moves at most 10% of the
top's cells. The slices, the clock tree and the L2 port's latency and protocol stay as they are,
so both revisions share the slice's abstract, the scan chains and the power feed.

Use the base revision until the L2 owner approves the move, and the late-change revision after.

Scan
----

======================================= ==============================================
ports                                   use
======================================= ==============================================
``scan_en``                             1 in shift, 0 in functional mode
``scan_in[15:0]``, ``scan_out[15:0]``   chains 0 to 15, on ``clk``
``scan_in[16]``, ``scan_out[16]``       chain 16, on ``pclk``
======================================= ==============================================

In shift both clocks run at 10 ns (100 MHz), and ``scan_en`` at 1 opens every clock gate. Chain
``i`` (0 to 15) runs through the spine's own ``clk`` flops and then through chain ``i`` of all
eight slices, up the west column and down the east one, and ends on a spine flop beside its
scan output. Chain 16 holds the ``pclk`` flops only. No chain mixes clocks. Each segment ends in a
lockup latch, which adds no shift cycle. Every scan flop passes its bit on inverted, so a chain
with an odd number of flops gives out its input inverted.

.. begin scan chains

Written by ``make pin-map-base`` with ``flow/pin_map.py`` from ``build/dtc/scan_chains.txt`` and ``build/dtc_slice/scan_chains.txt``. Do not edit it by hand.

===== ======== =========== ====== ============ ========
chain clock    spine flops slices flops in all scan_out
===== ======== =========== ====== ============ ========
0     ``clk``  1,062       8      7,406        true
1     ``clk``  1,063       8      7,407        inverted
2     ``clk``  1,063       8      7,407        inverted
3     ``clk``  1,063       8      7,407        inverted
4     ``clk``  1,063       8      7,407        inverted
5     ``clk``  1,062       8      7,406        true
6     ``clk``  1,063       8      7,407        inverted
7     ``clk``  1,063       8      7,415        inverted
8     ``clk``  1,063       8      7,407        inverted
9     ``clk``  1,063       8      7,407        inverted
10    ``clk``  1,062       8      7,406        true
11    ``clk``  1,063       8      7,407        inverted
12    ``clk``  1,063       8      7,407        inverted
13    ``clk``  1,063       8      7,407        inverted
14    ``clk``  1,063       8      7,407        inverted
15    ``clk``  1,063       8      7,415        inverted
16    ``pclk`` 88          0      88           true
===== ======== =========== ====== ============ ========

.. end scan chains

The last column gives whether ``scan_out`` shows the bit shifted in true or inverted. One load of
the longest chain takes its length in shift cycles at 10 ns. ``scan_en`` is timed only at the
shift clock, with 2.5 ns of its 10 ns outside the block, and its tree to every scan flop and
clock gate is timed against that period alone. Change it only while the clocks run at the shift
period. In functional mode hold it at 0, and ``scan_out`` carries no function.

Power feed
----------

The block is fed at flip-chip bumps at a 50 um pitch for each rail, on the same rows for both
rails. Each bump lands a 16 um pad on two of its rail's M9 straps, which are 1.6 um wide at a
12.5 um pitch for each rail. The block's grid has straps on M6 to M9, of which M8 and M9 carry
power only, and its LEF gives the M9 straps as the ``VDD`` and ``VSS`` pins. The table gives the
middle of the two straps under each pad, on which the pad is centred, and the centre of each row.

.. begin power feed

Written by ``make pin-map-base`` with ``flow/pin_map.py`` from the feed points in ``signoff/dtc.toml``. Do not edit it by hand.

==== ===== =========== ============================ ============================
rail bumps feed points columns, x (um)              rows, y (um)
==== ===== =========== ============================ ============================
VDD  96    1,728       26.89 to 276.89, every 50.00 47.28 to 797.28, every 50.00
VSS  96    1,728       49.29 to 299.29, every 50.00 47.28 to 797.28, every 50.00
==== ===== =========== ============================ ============================

.. end power feed

Your bump map must put a bump of each rail at each of these places. Sign-off feeds each rail at
the points along its straps under the pads, which ``make power-sources-top`` writes into the
top's sign-off configuration from the routed grid.

The block's static drop from the pads to its cells is held to 3% of the supply at TT (0.70 V):
2.5% (17.5 mV) in the top and 0.5% (3.5 mV) in the slices. Drop above the pads is yours.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - rail
     - limit
     - base revision
     - late-change revision
   * - VDD, top
     - 2.5%, 17.5 mV
     - 1.86% (13.0 mV) in sign-off run ``top_gds``, with each slice at its own run's 32.28 mW
     - 1.86% (13.0 mV) in sign-off run ``eco_gds``; the grid and bumps are the base's
   * - VSS, top
     - 2.5%, 17.5 mV
     - 1.70% (11.9 mV) in sign-off run ``top_gds``
     - 1.70% (11.9 mV) in sign-off run ``eco_gds``
   * - VDD, slice
     - 0.5%, 3.5 mV
     - 0.48% (3.35 mV) in sign-off run ``slice_gds``
     - the base's slice
   * - VSS, slice
     - 0.5%, 3.5 mV
     - 0.20% (1.38 mV) in sign-off run ``slice_gds``
     - the base's slice

Idle standard-cell power is held to 15% of full load, measured on the final netlists with the
testbench's ``idle`` and ``workload`` runs at TT:

============================ =================================================================
revision                     idle over full load (standard cells, TT)
============================ =================================================================
base                         13.7%: idle 8.284 mW over full load 60.405 mW (``make idle-power``)
late change                  14.5%: idle 8.842 mW over full load 60.964 mW (``make idle-power-eco``)
============================ =================================================================

Software after reset
--------------------

The registers are listed in the *Wold-DTC interface*, section APB registers.

#. Wait until ``rst_n`` has risen. An APB access that starts within 8 ``pclk`` cycles of that
   may end with ``apb_pslverr`` and is then repeated.
#. For every surface that is used, write ``SURF_BASE[i]``, ``SURF_PITCH[i]`` and then
   ``SURF_CTRL[i]`` with ``ENABLE`` and ``FORMAT``.
#. Set ``CTRL.ENABLE``. The depth-test port takes requests from the next cycle on.
#. Before you change a surface's base or pitch, write 1 to ``FLUSH[0]`` and poll ``FLUSH`` until
   ``DONE`` is 1. A change of ``FORMAT`` alone needs no flush.
#. Before a core reset, flush if you need the dirty data, because the reset discards it.

``STATUS.ERR_SURFACE`` is set when a quad names a disabled surface. Read it after a draw and clear
it by writing 1.

Pending items
-------------

These are open against sign-off, as its pending list holds them, or against this hand-off.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - state
   * - L2 port margin
     - Missed. The plan keeps 130 ps of setup slack at SS on the L2 port paths for the late
       change. ``make l2-margin`` times every L2 path on the extraction and constraints of run
       ``top_gds``: inputs +122.0 ps on ``l2_rdata_data[238]``, +129.8 ps on ``l2_wr_ready``
       and +133.8 ps on ``l2_rreq_ready``, outputs +187.6 ps or more. The late change meets its
       500 ps on every L2 path (run ``eco_gds``). The layout times the L2 inputs at 547 ps and
       holds all but ``l2_rdata_valid`` 6 ps early. The fast hold on these inputs is thin: the
       layout's path report gives +16.6 ps at FF in the base, and sign-off's worst hold of the
       block is +8.5 ps in the base and +9.8 ps in the late change, with the 8 ps of hold
       uncertainty inside them.
   * - north band's east third
     - Free of cells with logic in the base, and in the late change every ``l2_`` pin and every
       cell on its net lies in it (``make check-eco-band``).
   * - static drop at the top
     - Closed: VDD 1.86% and VSS 1.70% in run ``top_gds``.
   * - late-change revision
     - Built by ``make final-eco`` on the base (4,211 of 74,011 cells changed, 5.69%; the clock
       tree's 866 cells, 17,118 sinks and 868 nets unchanged) and handed off by
       ``make handoff-eco``. Its whole sign-off run ``eco_gds`` ends in SIGNOFF OPEN with 29
       checks passed and only the sustained hit latency open: setup +6.5 ps at func SS, hold
       +9.8 ps at FF, nothing frozen changed.
   * - hit latency under sustained load
     - Missed and listed in ``signoff/pending`` (figures in the interface description, Quad
       requests), so the base's top and the late change end in SIGNOFF OPEN. A hit that meets no
       other response takes 11 cycles.
   * - idle power
     - Closed: 13.7% in the base and 14.5% in the late change (``make idle-power``,
       ``make idle-power-eco``); the top's hold repair pads with the kit's delay cells where
       setup has room.
   * - antennas
     - Not judged, because the kit's LEF has no antenna rules.
