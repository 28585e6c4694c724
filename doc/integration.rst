Wold-DTC integration notes
==========================

Wold-DTC is the depth and stencil cache of one GPU render back-end: 80 KB in eight hardened
slices around a spine, on ASAP7 at 909 ps. You place one copy for each render back-end. The
ports, registers and access rules are specified in the *Wold-DTC interface*, and the structure
and floorplan in the *Wold-DTC design plan*. These notes cover what you need to place the block
in the chip and bring it up.

The block is not built yet. The Makefile's hand-off target is not written, none of the views
below exists, and no figure in these notes has been measured. Estimates are marked as such.

Hand-off views
--------------

Two revisions are delivered. The base revision has the ``l2_`` pins on the north edge above the
spine and the L2 budget of 45%. The late-change revision has them in the east third of the north
edge and the budget of 55%. The Makefile builds each view from a clean checkout into
``build/handoff/base/`` and ``build/handoff/eco/``. The slice is delivered once, since the late
change leaves it untouched.

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - view
     - files
     - contents
     - status
   * - GDS
     - ``dtc.gds``
     - the merged layout, slices and SRAMs included
     - not built
   * - LEF
     - ``dtc.lef``, ``dtc_slice.lef``
     - abstracts of the block and of the slice
     - not built
   * - Liberty
     - ``dtc_slow.lib``, ``dtc_fast.lib``, and the same for ``dtc_slice``
     - timing views at SS 0.63 V 100 C and FF 0.77 V 0 C
     - not built
   * - netlist
     - ``dtc.v``, ``dtc_slice.v``
     - the routed netlists, with scan stitched
     - not built
   * - SPEF
     - ``dtc_slow.spef``, ``dtc_fast.spef``, and the same for ``dtc_slice``
     - extracted parasitics at both corners
     - not built
   * - SDC
     - ``dtc.sdc``, ``dtc_shift.sdc``
     - the functional and shift constraints of that revision's budgets
     - base written in ``constraints/``, late change not written

For flat timing, read both netlists, link the top, and read each slice's SPEF with the path of
its instance. The top's Liberty view leaves out the paths inside the slices.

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
     - active low
     - Asserted and released at any time. It is synchronized inside the block, and every flop
       takes it synchronously, so ``clk`` must run while it is low. The slices' flops take it
       five ``clk`` edges after it is sampled (two synchronizer stages, the row register, the
       slice's own register and the flop). Hold it low for at least 8 ``clk`` cycles.
   * - ``presetn``
     - active low
     - The same with ``pclk``. The APB flops take it three ``pclk`` edges after it is sampled.
       Hold it low for at least 4 ``pclk`` cycles.

Reset the depth-test unit and the L2 partner with the same ``rst_n``, because a core reset
discards every transfer in flight on those ports. What a reset of one domain alone does is given
in the *Wold-DTC interface*, section Resets.

Port budgets
------------

Each budget is the share of the period that your side may use, from the mean clock arrival at the
block's registers. The minimum delay is 0 on every port, so your side needs no hold margin beyond
its own. Inputs are driven by a ``BUFx4_ASAP7_75t_R``, and outputs load 10 fF.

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

Every ``ready`` output comes straight from a register (``dt_req_ready``, ``l2_rdata_ready``),
and every ``ready`` input reaches only a buffer's pointer and count flops. The plan has no
combinational path from an input to an output of the block.

L2 move and its ECO
-------------------

The GPU floorplan moves the L2 crossbar stop east. The late-change revision follows it: the
``l2_`` pins move from above the spine to the east third of the north edge (x = 213 to 320 um),
and the L2 budget goes from 45% to 55%. It is made by an ECO on the base revision's routed
database, which re-places only the L2 port's buffers and re-buffers their nets in the north
band's east third, kept free for it. The ECO adds or moves at most 10% of the top's cells. The
slices, the clock tree and the L2 port's latency and protocol stay as they are, and any new flop
joins an existing clock leaf and scan chain.

Use the base revision until the L2 owner approves the move, and the late-change revision after.
Both have the same ports, pins other than ``l2_``, scan chains and power feed. The ECO is not
built yet.

Power feed
----------

The block is fed at flip-chip bumps at a 50 um pitch for each rail, about 96 bumps a rail over
the 320 x 820 um die (estimate). Each bump lands on a 16 um pad on the block's M9 straps, and
the block's grid has straps on M6 to M9, of which M8 and M9 carry power only. Your bump map
must put a bump of each rail on that pitch over the whole die.

The block's static drop from the pads to its cells is held to 3% of the supply (2.5% in the top
and 0.5% in the slices). Drop above the pads is yours. Full-load power is estimated at about
0.5 W, of which the 32 SRAMs take 192 mW, and idle standard-cell power is held to 15% of full
load.

Scan
----

======================================= ==============================================
ports                                   use
======================================= ==============================================
``scan_en``                             1 in shift, 0 in functional mode
``scan_in[15:0]``, ``scan_out[15:0]``   chains 0 to 15, on ``clk``
``scan_in[16]``, ``scan_out[16]``       chain 16, on ``pclk``
======================================= ==============================================

In shift ``scan_en`` opens every clock gate, and both clocks run at 10 ns. A chain on ``clk``
runs through the spine and all eight slices and holds about 7,000 flops (estimate), so one load
takes about 70 us. In functional mode ``scan_en`` must be 0, and ``scan_out`` carries no
function.

Software after reset
--------------------

The registers are listed in the *Wold-DTC interface*, section APB registers.

#. Wait until ``rst_n`` has risen. An APB access that ends with ``apb_pslverr`` within a few
   ``pclk`` cycles of that is repeated.
#. For every surface that is used, write ``SURF_BASE[i]``, ``SURF_PITCH[i]`` and then
   ``SURF_CTRL[i]`` with ``ENABLE`` and ``FORMAT``.
#. Set ``CTRL.ENABLE``. The depth-test port takes requests from the next cycle on.
#. Before you change a surface's base or pitch, write 1 to ``FLUSH[0]`` and poll ``FLUSH`` until
   ``DONE`` is 1. A change of ``FORMAT`` alone needs no flush.
#. Before a core reset, flush if you need the dirty data, because the reset discards it.

``STATUS.ERR_SURFACE`` is set when a quad names a disabled surface. Read it after a draw and clear
it by writing 1.
