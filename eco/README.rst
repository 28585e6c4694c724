Late change: the L2 move
========================

Wold-DTC is delivered in two revisions. The base revision has its 590 ``l2_`` pins on the
north edge above the spine and gives the L2 side 45% of the core period. In the late-change
revision the L2 crossbar stop has moved east: the ``l2_`` pins stand in the east third of the
north edge, east of x = 219.365 um on the 329.048 um die, and the L2 side takes 55% of the period (500 ps), inputs
and outputs. The late-change revision is an ECO on the base's routed top. It changes the top
alone. The slices keep their GDS, LEF and Liberty, and the clock trees, the registers and the
L2 port's latency and protocol stay as they are. No flop is added.

The change needs no RTL or testbench change, so this folder holds no patch. The ECO's
synthesized netlist is the base's, and its logic differs from the base only in buffers and
sizes.

Building it
-----------

You build the base first, or let make build it, and then the ECO into its own folder:

.. code-block:: sh

   make final-eco          # build/dtc_eco/6_final.odb, .def, .v, .spef and .gds
   make report-eco         # cell changes, clock trees and L2 paths of both revisions
   make check-eco-band     # the base's room is free, and the ECO's L2 pins and cells lie in it
   make test-eco-band      # the band check fails on pins and buffers west of the east third
   make picture-eco        # runs/eco_north_band.png
   make power-sources-eco  # the bump feed points in signoff/dtc_eco.toml
   make signoff-eco        # sign-off of the ECO revision, into build/signoff/eco

======================== ==================== ===================================================
variable                 default              use
======================== ==================== ===================================================
``ECO_BASE``             ``$(TOP)``           the base's build folder, whose final top is the start
``ECO``                  ``build/dtc_eco``    the ECO's build folder
``ECO_PIN_WEST_GUARD``   1.0                  distance of the first pin east of the third (um)
``ECO_CHANGE_LIMIT``     10                   most cells changed, in percent of the base's count
``ECO_SETUP_MARGIN``     20                   setup slack (ps) that the repair aims for
======================== ==================== ===================================================

The ECO starts from the base's final database (``6_final.odb``), which is what the base
delivers and signs off, and runs the base's own finish again for the fill and the final checks.
Starting from the repaired database before the finish (``5_3_eco.odb``) would save taking the
fill out, but the ECO would then be judged against a database that was never delivered.

The ECO's stages read the top's stage settings (``TOP_STAGE_ENV``) and the base's layout
constraints, so a change there runs the ECO again as well.

Stages
------

================================= ========================== ==========================================
stage                             script                     output in ``$(ECO)``
================================= ========================== ==========================================
new pin places, buffers to move   ``flow/eco_l2_pins.py``    ``l2_pins.tcl``, ``l2_moves.txt``,
and to take out                                              ``l2_removals.txt``
pin and buffer move, routes       ``flow/eco_l2_move.tcl``   ``5_4_l2_move.odb``
repair at both corners, routes,   ``flow/eco_l2_repair.tcl`` ``5_5_l2_repair.odb`` to
up to five rounds                                            ``5_9_l2_repair.odb``
cell changes against the base     ``flow/eco_changes.py``    ``eco_changes.txt``
fill, checks, extraction          ``flow/finish.tcl``        ``6_final.odb``, ``6_final.spef``
GDS                               ``flow/top_gds.py``        ``6_final.gds``
================================= ========================== ==========================================

The pin script spreads the ``l2_`` pins over the new span in their old order. Each pin keeps
its layer (M5 or M7) and takes the track of that layer nearest its scaled place that lies east
of the pin before it, so that the order along the edge holds across both layers. Tracks within
two pitches of a supply stripe that ends under the pins are skipped. A pin whose net reaches
exactly one buffer has a port buffer. That buffer is dropped under the new pin as an LVT
``BUFx4`` (or its own size, where that is larger), because it now drives or takes the long
wire to the port's logic. The chain of single-fanout buffers between the port buffer and the
port's logic comes out. Most of these are hold buffers that the base sized for a pin beside its
registers, and the longer wire now gives part of that delay. Registers are never moved, because
a moved register would take a leaf of the clock tree with it.

The move stage takes the fill out, places the pins and the port buffers, takes out the chains,
legalizes the buffers with every other cell locked, destroys the wires of the touched nets and
routes them again. Each repair round then works on the extraction of the stage before it:
``repair_design`` for slew and load on the ECO's nets, then ``repair_timing`` for setup at the
slow corner, hold at both corners, and setup once more. The repair estimates the nets that it
changes, and their routes differ by up to a few tens of picoseconds, so up to five rounds are
run. Each round legalizes its new and resized cells with the others locked and routes the nets
that it changed, and a round whose input already meets both corners passes it on unchanged.

Throughout, every clock tree cell, clock net and register is marked not to be touched, no cell
is moved for timing, no register is copied and no cone of logic is rebuilt. A stage stops with
an error if it would have to route a clock net again. The detailed router moves wires of nets
near its work that it does not route, clock trunks among them, so while it runs the clock nets'
wires are turned into special wires of the same shapes, which it routes around, and each net
gets its own wire back afterwards.

Checks and reports
------------------

=================================== ==================================================
file                                contents
=================================== ==================================================
``eco_changes.txt``                 cells added, removed, resized, moved, against the count
``clock_compare.txt``               clock tree cells, places, sinks and wires of both
                                    revisions, latency and skew at SS and FF
``l2_paths_base.txt``               the base's L2 paths under its own 45% budget
``l2_paths_base_55.txt``            the base's L2 paths under the 55% budget
``l2_paths.txt``                    the ECO's L2 paths under the 55% budget
=================================== ==================================================

The ECO may change at most 10% of the top's cells. The count is the base's top-level standard
cells, without taps, fill, decaps and the eight slices. ``flow/eco_changes.py`` compares the
base's final DEF with the last repair round's DEF and sorts every cell into added, removed,
resized, moved, or moved and resized, so that each counts once. make stops before the finish
when the sum is over the limit.

``flow/eco_clock_compare.py`` fails when a clock tree cell, its place or master, a sink or the
wire of a clock net differs between the two revisions. ``make check-eco-band`` fails when a
cell with logic stands in the north band's east third of the base (x from two thirds of the die
width, in the top 41.04 um), or when an ``l2_`` pin of the ECO, a cell on its net or a moved port
buffer lies outside that third. The same check stops the ECO before its finish. The pin script
reads the die's width from the base's DEF and places the pins from 1 um east of two thirds of it
to the widest port buffer short of the end caps of the north rows.

Constraints
-----------

``constraints/dtc_eco.sdc`` reads the base's functional constraints and sets the ``l2_`` port
delays again at 500 ps, which replaces the base's 409 ps. ``constraints/dtc_eco_flow.sdc`` does
the same on the base's layout constraints, and also takes the L2 inputs' minimum delay as
-15 ps. Sign-off's extraction reads the long wires from the new pins faster at the fast corner
than the layout's, so the layout pads their hold 15 ps further than sign-off asks. The base's
files are not changed.

Sign-off
--------

``signoff/dtc_eco.toml`` judges the ECO's layout with the base's netlist. It includes
``signoff/dtc_eco.limits.toml`` ahead of the base's locked limits, so that its 55% entry on
``l2_*`` is the first that matches those ports and binds. Its ``[frozen]`` table compares the
ECO with the base's final DEF and keeps the ports, the logic, the clock trees, the outline and
the order of the pins. The pins' shapes are the change and are not kept. The slices are held by
their ``[[macro]]`` views. Run ``make power-sources-eco`` once the ECO's final DEF exists, since
the bump feed points follow the grid.
