Late change run notes
=====================

These notes cover the ECO revision of the late change up to release 1.0, in which the 590
``l2_`` pins moved to x = 213 to 320 um on the north edge and the L2 budget goes from 45% to 55%
of the period. That span came from a first plan's 320 um die and left 37 pins west of the east
third of the die as built; the late change of the current release places them from 220.368 um
and is recorded in ``notes-closure.rst``, section Reads and write bursts of one L2 line. Each run starts from a base revision's final top and runs ``make final-eco`` and
``make report-eco`` with ``ECO_BASE`` and ``ECO`` set to folders of its own. Slack is from the
layout's timer on extracted wires at SS and FF unless a line names sign-off. *Late change: the
L2 move*, section Stages, describes the stages.

=== ================================================================ ============================
run base revision                                                    ECO build
=== ================================================================ ============================
E1  commit c1d0161 with the working tree's hold margin of 10 ps      ``build/dtc_eco_run2``
    (``build/dtc_eco_base2``)
E2  the same base, with the L2 inputs held 15 ps early in the ECO's  ``build/dtc_eco_run2``, in
    layout constraints                                               place of E1
E3  commit f871f40 with the spine's return path change of the        ``build/dtc_eco_run3``
    working tree (``build/dtc_eco_base3``)
=== ================================================================ ============================

E3 ran the scripts as they stand. E1 and E2 ran them with three repair rounds, and E3 with five,
of which the last two found both corners met and passed their input on.

The late change on the final base
---------------------------------

The late change of release 1.0 (run ``eco_final5``) ran the scripts by ``make final-eco report-eco
picture-eco`` on the base of commit 4b0cb0c (``build/dtc``, run ``top_final8``), whose layout
constraints time the base's L2 inputs at 547 ps and hold all but ``l2_rdata_valid`` 6 ps early,
into ``build/dtc_eco``. Earlier late changes of record: ``eco_final`` on ``top_final4`` (commit
78be75e) changed 4,304 of 71,257 cells (6.04%); ``eco_final2`` on ``top_final5`` (commit ce43cce)
3,376 of 70,464 (4.79%); ``eco_final3`` on ``top_final6`` (commit 63f9efb) 4,781 of 72,526
(6.59%), and its whole sign-off run failed slack (see Sign-off timing); ``eco_final4`` on
``top_final7`` (commit 0db6138) 2,568 of 70,482 (3.64%), which passed its whole sign-off run
(``eco``, commit 0c2733e). The late change was also built on the trial tops ``top_t8`` to
``top_t10`` and not judged further.

.. code-block:: text

   ECO cell changes: build/dtc_eco/5_9_l2_repair.def against build/dtc/6_final.def
   Count: the base's standard cells without taps, fill, decaps and dtc_slice: 70315
   added 607 (0.86%), removed 106 (0.15%), resized 848 (1.21%), moved 24 (0.03%),
   moved+resized 877 (1.25%), total 2462 (3.50%), limit 7031 (10.00%)

   cells (master, place)   base 970   eco 970   only base 0  only eco 0  changed 0
   sinks (pin, net)        base 17150 eco 17150 only base 0  only eco 0  changed 0
   nets (wires)            base 972   eco 972   only base 0  only eco 0  changed 0

The clock trees are the same cells in the same places with the same sinks and wires. Their
latency moved by at most 2.3 ps (the ``clk`` mean at SS, 637.9 to 640.2 ps; ``clock_compare.txt``),
from the extraction of the same clock wires beside the ECO's new wires.

Worst L2 paths at SS, from ``l2_paths_base.txt`` (the base at its own 45%),
``l2_paths_base_55.txt`` (the base under the late change's 55%, before any ECO) and
``l2_paths.txt`` (the ECO at 55%), setup slack in ps under the functional constraints with the
layout's extraction:

========== ========= ============= ============= =========
group      direction base at 45%   base at 55%   ECO
========== ========= ============= ============= =========
l2_rreq    input     +140.4        +49.4         +33.5
l2_rreq    output    +154.7        +63.7         +57.2
l2_rdata   input     +147.6        +56.6         +19.8
l2_rdata   output    +181.7        +90.7         +104.7
l2_wr      input     +140.6        +49.6         +42.9
l2_wr      output    +152.7        +61.7         +30.0
========== ========= ============= ============= =========

The base already meets the 55% budget with its pins where they are; the ECO spends up to 37 ps
of it on the pins' move east and ends at +19.8 ps or more. The flow's worst over the whole top is
+6.8 ps of setup at SS (the L2 inputs timed at 513 ps) and +5.8 ps of hold at FF
(``build/dtc_eco/6_final.log``). Sign-off's timing checks (``--only parasitics,slack,corners,
electrical``, run ``eco_t8``) read setup +25.5 ps at func SS on ``l2_rdata_data[153]`` and hold
+1.9 ps at FF on ``l2_rdata_data[116]``, where the layout reads +15.8 ps for the same input with
its hold timed at -10 ps. That hold is the thinnest margin of the late change: sign-off's
reference register at FF moves the L2 inputs' hold by up to 14 ps from the layout's between one
database and the next (``eco_final4`` read 7.6 ps more than the layout). ``runs/eco_north_band.png``
shows the north band of the base above that of the ECO; ``make check-eco-band`` finds no cell
with logic in the base's room.

Results
-------

========================================== ============ ============ ============
figure                                     E1           E2           E3
========================================== ============ ============ ============
base: setup at SS (ps)                     37.1         37.1         47.2
base: hold at FF (ps)                      14.8         14.8         12.0
after the move, before repair: setup (ps)  -156.4       -156.4       -235.8
ECO: setup at SS (ps)                      28.5         22.1         7.5
ECO: hold at SS (ps)                       30.7         36.0         33.2
ECO: hold at FF (ps)                       10.7         6.3          5.0
cells changed, of the count                3,483 of     4,145 of     5,001 of
                                           83,988       83,988       77,054
share of the count (limit 10%)             4.15%        4.94%        6.49%
sign-off slack: setup at SS (ps)           not read     24.2         11.2
sign-off slack: hold at FF (ps)            -4.8         6.5          7.5
========================================== ============ ============ ============

The count is the base's top-level standard cells without taps, fill, decaps and the slices.

Cell changes
------------

E3, from ``eco_changes.txt`` (each cell counts once):

============== ======= ========= ==============================================================
change         cells   share     what
============== ======= ========= ==============================================================
added          1,859   2.41%     1,011 hold buffers, 500 slew repeaters, 341 setup buffers,
                                 7 length repeaters
removed        2,114   2.74%     the base's buffers between the L2 port buffers and their logic,
                                 2,109 of them hold buffers
resized        387     0.50%     mostly the output buffers' OAI22 and OAI21 muxes, 212 of them
                                 RVT to SLVT
moved          22      0.03%
moved, resized 619     0.80%     the 590 port buffers, dropped under the new pins as LVT
                                 BUFx4 (191 still so after the repair, which sized the rest),
                                 and 29 repair cells
total          5,001   6.49%     limit 7,705 (10% of 77,054)
============== ======= ========= ==============================================================

Sign-off's ``frozen`` check on E3 (``--only frozen``) passed its five items (ports, logic,
clock_tree, outline, pin_order) with 0 changes each, and counted 1,859 cells added, 2,114
removed, 1,006 resized, 641 moved and 5,873 nets routed again.

Clock trees
-----------

``clock_compare.txt`` of E3 compares the two final databases. Every clock tree cell stands in
the same place with the same master, every sink hangs on the same net, and the wire of every
clock net is the same in both DEFs:

.. code-block:: text

   cells (master, place)   base 1151  eco 1151  only base 0  only eco 0  changed 0
   sinks (pin, net)        base 19294 eco 19294 only base 0  only eco 0  changed 0
   nets (wires)            base 1153  eco 1153  only base 0  only eco 0  changed 0

Latency at the register clock pins, without derates, and the timer's setup skew, base then
ECO (ps):

====== ===== ============= ============= ============= =============
corner clock latency min   latency mean  latency max   setup skew
====== ===== ============= ============= ============= =============
SS     clk   303.4, 303.4  637.0, 637.4  654.2, 654.5  377.5, 377.5
SS     pclk  129.9, 129.9  133.5, 133.5  134.5, 134.5  127.7, 127.7
FF     clk   193.0, 193.0  393.6, 393.8  410.4, 414.9  238.9, 238.9
FF     pclk  71.7, 71.7    74.2, 74.2    77.1, 77.1    86.9, 86.9
====== ===== ============= ============= ============= =============

The tree is the same, so the changes in latency come from the extraction of the same clock wires
beside the ECO's new wires. The largest is 4.5 ps, on the latest ``clk`` arrival at FF.

L2 paths
--------

The worst path of each L2 group at the binding checks, in E3, under the functional constraints
(``l2_paths_base.txt``, ``l2_paths_base_55.txt``, ``l2_paths.txt``; the files hold setup and hold
at both corners and each path in full). "Base, 55%" is the base's layout under the late change's
budget, before any ECO.

========= ====== ======== ========= ========== ======== ====================================================
group     dir    check    base, 45% base, 55%  ECO, 55% worst path of the ECO
========= ====== ======== ========= ========== ======== ====================================================
l2_rreq   in     SS setup 72.1      -18.9      21.6     ``l2_rreq_ready`` to ``u_rreq_buffer.read_select[0]``
l2_rreq   in     FF hold  26.7      26.7       25.3     ``l2_rreq_ready`` to ``u_rreq_buffer.room``
l2_rreq   out    SS setup 109.2     18.2       46.8     ``u_rreq_buffer.read_select[0]`` to ``l2_rreq_addr[1]``
l2_rreq   out    FF hold  31.3      31.3       55.1     ``u_rreq_buffer.g_slot[0].data[26]`` to ``l2_rreq_addr[26]``
l2_rdata  in     SS setup 48.9      -42.1      18.1     ``l2_rdata_data[230]`` to ``pin_rdata_data[230]``
l2_rdata  in     FF hold  24.7      24.7       20.0     ``l2_rdata_data[40]`` to ``pin_rdata_data[40]``
l2_rdata  out    SS setup 217.9     126.9      92.3     ``rdata_ready`` to ``l2_rdata_ready``
l2_rdata  out    FF hold  44.8      44.8       75.3     ``rdata_ready`` to ``l2_rdata_ready``
l2_wr     in     SS setup 50.6      -40.4      7.5      ``l2_wr_ready`` to ``u_wr_buffer.read_select[13]``
l2_wr     in     FF hold  26.9      26.9       35.3     ``l2_wr_ready`` to ``done_upper[0]``
l2_wr     out    SS setup 110.3     19.3       12.1     ``u_wr_buffer.read_select[1]`` to ``l2_wr_data[17]``
l2_wr     out    FF hold  17.1      17.1       53.7     ``u_wr_buffer.g_slot[1].data[26]`` to ``l2_wr_data[26]``
========= ====== ======== ========= ========== ======== ====================================================

The *Wold-DTC design plan*, section Late change, keeps at least 130 ps of setup slack on every
L2 port path of the base for this change. The base of E3 keeps 48.9 ps on the ``l2_rdata``
inputs, 50.6 ps on ``l2_wr_ready`` and 72.1 ps on ``l2_rreq_ready``, so under 55% three input
groups fail by up to 42.1 ps before the ECO. The ECO wins that back by taking out the hold
buffers that the base put on the port paths for a pin beside its registers.

North band
----------

``runs/eco_north_band.png`` (``make picture-eco``, E3) shows the north band of the base above
that of the ECO, from x = 110 um to the east edge, at 0.15 um a pixel. The L2 pins are yellow,
their port buffers blue, cells that the ECO added red and resized orange, the other cells grey
outlines and the room in the north band's east third green.

``make check-eco-band`` looks for cells with logic in the room (x from 219.365 um, the top
41.04 um). It found none in the base of E1 and E2, and one repair buffer of the base in the base
of E3 (``load_slew25288``, ``BUFx5_ASAP7_75t_R`` at 240.786, 827.010 um) and in that of commit
44d383c (``load_slew23809`` at 246.510, 804.870 um). The floorplan's blockage over the room is
soft, so the base's repair of slew and load may place cells there. One cell costs the ECO no
room, but the room is not kept free as the plan asks. Run on the ECO's own final DEF, the check
fails as it must (840 cells in the room in E3).

What the stages met
-------------------

The runs before E1, on the base of commit 44d383c, each showed one fault of the stages, and so
did one on the base of E1. In order:

* ``place_pin`` refused pins on M5 tracks next to the supply stripes that end under the top
  edge (``[ERROR PPL-0217] Pin l2_rreq_addr[5] is on or too near to another net's fixed metal``).
  The pin script now skips tracks within two pitches of such a stripe.
* ``repair_design`` on the routed top buffered every net into or over the slices against
  crosstalk (``Found 1107 net(s) into or over blocks that need sharper edges``, 1,321 buffers in
  1,196 nets), which no limit asks for. It now runs with every net outside the ECO held.
* With the base's hold buffers left on the port paths, ``l2_rdata_data[92]`` kept 55.4 ps of
  hold at FF behind six hold buffers and failed setup at SS by 13.1 ps. The chains now come out.
* Where the repair did not size them, the port buffers stayed ``BUFx2_ASAP7_75t_R``, and one
  took 118.9 ps behind the long wire (``l2_wr_addr[21]``, -9.7 ps). They now start as ``BUFx4``
  in LVT.
* The repair's estimates of the nets that it changes came out 30 to 40 ps optimistic once
  routed, so the repair runs in rounds on each round's extraction.
* The router moved the wires of five clock nets by a few hundred nanometres near the ECO's
  cells, one of them by a jog of 0.7 um (``clknet_16_10__f_clk``), with the clock cells and sinks
  unchanged. The clock nets' wires are now special wires while the router runs.
* On the base of E1, a repair that padded every end under the hold margin, not only those that
  missed, changed 9,793 cells (11.66%), and make stopped on the limit as it should.

Sign-off timing
---------------

E1 passed the layout's own checks but failed sign-off's hold at FF on the fill pin register:

.. code-block:: text

   fail hold/func/FF: -0.004752 ns (at least 0), l2_rdata_data[8] to u_l2_port.pin_rdata_data[8]$_DFF_P_/D;
     14 of 41105 endpoints miss, by 0.02538 ns in all

The layout read that path at +11.2 ps. Sign-off's extraction gives the two wires of the path
11.7 and 8.7 fF against the layout's 14.7 and 11.1 fF, so its data arrive 8 ps sooner, and it
puts the capture clock 8 ps later against the reference register. The ECO's layout constraints
now take the L2 inputs' minimum delay as -15 ps, so that hold repair pads them that much
further, while sign-off keeps the budget's 0.

E2 passed all eight checks of sign-off's timing group (``--only timing``): slack (36 items),
clocks (16), electrical (13), sdc (21), constrained (19), exceptions (3), parasitics (3) and
corners (11). Its worst setup is ``l2_wr_ready`` to ``u_l2_port.u_wr_buffer.read_select[7]``
(24.2 ps at SS) and its worst hold is a path of the base inside the L2 port's trunks (6.5 ps at
FF). The sdc check passing on the 500 ps L2 delays shows the 55% entry binding.

E3 passed slack (36 items), electrical (13), parasitics (3) and corners (11). Its worst setup is
``l2_wr_ready`` to ``u_l2_port.u_wr_buffer.read_select[15]`` (11.2 ps at SS), and its worst hold
``l2_rdata_data[40]`` to ``u_l2_port.pin_rdata_data[40]`` (7.5 ps at FF). The run was ended by
the machine running out of memory before clocks, sdc, constrained and exceptions had finished.
Of the layout group, placement (4 items) and grid (7) passed on E3 and antenna is not
applicable, since the kit has no antenna rules. Routing and macros were ended the same way.
``make final-eco`` wrote E3's GDS (1,079 cells), which no check has read.

The whole run ``eco`` on ``eco_final3`` passed 19 checks (lock, size, design, structure,
placement, equiv, crossings, frozen, bench, grid, coverage, rtl, gatesim, parasitics, electrical,
corners, macros, power and lvs) and failed slack by 1.1 ps on one L2 read-data input:

.. code-block:: text

   fail setup/func/SS: -0.001055 ns (at least 0), l2_rdata_data[124] to u_l2_port.pin_rdata_data[124]$_DFF_P_/D;
     1 of 23959 endpoints miss, by 0.001055 ns in all

The layout had read the L2 inputs at +11.6 ps or more. Sign-off reads the port's reference
register at SS from that corner alone, ``u_ret.u_north.g_slot[1].data[94]`` with its launch
clock at 701.2 ps, and from its own extraction; the layout picks the register nearest the mean
at both corners at once. The same gap shows in the base: ``top_final6``'s L2 inputs read
+135.4 ps in the layout's path report and +129.3 ps in sign-off's (run ``top``). At FF the 15 ps
of extra hold that the late change's layout constraints asked left these inputs +17.6 ps or more
in sign-off. The run was stopped once the base was to be rebuilt for idle power, before DRC.

The late change's layout constraints (commit 0db6138) now time the L2 inputs at 513 ps for setup
and -10 ps for hold. On ``eco_final4``, ``signoff run --only parasitics,slack,corners`` passed:
setup +11.5 ps at func SS and hold +10.1 ps at FF. The whole run ``eco`` on ``eco_final4``
(``--record``, testbench of commit 0c2733e) ends in SIGNOFF PASS with 30 checks:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed         VDD 1.86 %, VSS 1.70 %
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed         561 of the die's 2805 windows
   SIGNOFF PASS dtc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

On ``eco_final5``, on the rebuilt base ``top_final8``, the same constraints give setup +25.5 ps at
func SS and hold +1.9 ps at FF in sign-off's timing checks (run ``eco_t8``), both on L2 read-data
inputs. The whole run ``eco`` on ``eco_final5`` (``--record``), in release 1.0's ``make signoff``
on a clean checkout of commit dd3e191, ends in SIGNOFF PASS with 29 checks and the same timing
figures:

.. code-block:: text

   signoff 1.6d: dtc_eco (block, asap7)
   PASS  frozen       5 of 5 items passed         ports, logic, clock tree, outline, pin order: 0 changes
   PASS  slack        36 of 36 items passed       setup +25.5 ps func SS (l2_rdata_data[153]), hold +1.9 ps FF (l2_rdata_data[116])
   PASS  ir           2 of 2 items passed         VDD 1.8643 %, VSS 1.6984 %
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed         survivors: u_dist.pending reset, u_ret.u_north.prefer_second
   PASS  drc          3 of 3 items passed         561 of the die's 2805 windows; 434240 stock markers in 13 rules not judged
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dtc_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in the clean checkout, which has no locked originals beside it;
``signoff lock`` in the working tree passes. The record replaced the late change's row of
``runs/signoff.csv``, which held ``eco_final4``'s figures (setup +11.5 ps, hold +10.1 ps).

Which limit binds
-----------------

Early runs (``--early build/dtc/synth.v``, on the synthesized top of E1's base) checked how the
two ``l2_*`` entries combine. The second and third configurations were copies of
``signoff/dtc_eco.toml`` made for the check and not kept.

========================================== ================== =========================
configuration                              functional SDC     sdc check
========================================== ================== =========================
ECO limits, then the base's                500 ps (55%)       21 of 21 pass
ECO limits, then the base's                409 ps (45%)       fails on every L2 port:
                                                              max at least 0.49995 ns
the base's limits, then the ECO's          409 ps (45%)       21 of 21 pass
========================================== ================== =========================

The first entry that matches a port binds, so ``signoff/dtc_eco.toml`` lists the ECO's limits
first.

What was not run
----------------

* Flat timing (``make flat-timing``) is run on the base alone; the late change is timed by
  sign-off with the slices as their views, and its slices are the base's.
* The late change's idle power (14.2%, 0.99 mW above the base's 12.7%) is not split by cell
  class: ``make idle-breakdown`` on both tops was started beside the release's last whole run
  and stopped for memory before it ended.
