Closure records
===============

Records of the runs that took both levels from their first whole sign-off runs towards sign-off.
Each gives the report lines, the cause, the fix and the figures before and after. The counts of
hold buffers come from ``flow/hold_classes.py``, which follows each chain of buffers named
``hold*`` back to its source and on to its ends and counts it by the path that it pads.

Hold buffers by path class
--------------------------

A clean rebuild of commit eacb36f (slice ``build/dtc_slice``, top ``build/dtc``) held 10,902
hold buffers in the slice and 22,369 in the top, against 28,194 and 35,608 synthesized cells.
Most of them padded shift paths, from one flop's ``QN`` straight to the next flop's ``SI``:

.. code-block:: text

   hold classes: 22369 hold buffers          (top, final)
     scan                          16757
     depth-test port inputs         2818
     L2 port inputs                 1599
     spine register to register     1055
     other port inputs               135
     APB                               3
     slice to spine                    2

**Scan order.** The chains were stitched by place alone: each band of flops was sorted along
its length, so neighbours in a chain came from different clock gates and leaf buffers. A shift
path from ``u_out.g_entry[0].held_data[53]`` to ``u_out.g_entry[1].held_data[53]`` in the slice
had its launch clock at 170.2 ps and its capture clock at 199.4 ps at FF. The stitch now walks
each half band in windows of 12 um and keeps the flops of one clock net together in each
window (``SCAN_WINDOW``). The slice went from 10,902 hold buffers to 4,445 (scan 9,416 to
2,380), and its final setup slack from +16.0 to +21.1 ps and its fast hold from +4.1 to
+6.8 ps, in the flow's own timer.

**Margins where they are not needed.** At the top the shift paths were still padded after the
new order: 970 scan buffers at detailed routing became 13,416 after the repair on the routed
database. The top repaired hold to 20 ps above the constraints, a margin that only the paths
timed on the slices' views need, and most shift paths sat at 15 to 20 ps. The top now repairs
to the slice's 10 ps, and the layout constraints give the slices' clock pins 18 ps of hold
uncertainty in place of 8 ps, so that paths into the slices keep the 20 ps. On a sign-off timing
run of the trial with a 10 ps margin on the shift paths (``exp_c_t``), the fast corner's worst
hold was +3.1 ps, on a shift path into ``u_l2_port.u_upper_trunk``.

**Port inputs.** The port budgets count from the mean clock arrival, and the reference
register's clock path and the capture register's share no common path that sign-off credits.
With about 400 ps of insertion at FF, the 5% early and late derates then ask about 40 ps of
hold delay on every input, and each buffer of it costs about 2.5 times its delay in setup at
SS. This class is left as it is: clocking the input registers early, within the 45 ps that
sign-off allows around the mean, is the next step and was not tried.

===================================== ============ ====== ===== ============= ==============
top, final database                   hold buffers scan   ports spine reg-reg setup (SS, ps)
===================================== ============ ====== ===== ============= ==============
rebuild of eacb36f (``build/dtc``)    22,369       16,757 4,552 1,055         +21.7
scan in windows (``exp_a``)           19,038       13,416 4,235 1,342         +20.2
and 10 ps on shift paths (``exp_c``)  7,637        1,896  4,240 1,439         +43.5
and 10 ps, 20 into slices (``exp_d``) 6,058        1,874  3,499 683           +34.9
===================================== ============ ====== ===== ============= ==============

The setup column is the flow's own figure after the repair on the routed database, at SS. The trials ran on the
RTL of commit eacb36f, whose return path is older than the final one.

Final repair on the routed top: every end under the margin
-----------------------------------------------------------

The top's repair on the routed database padded only the ends under zero (``-hold_missed_only``)
and left those between zero and the margin. With the 10 ps margin, the first final database of
the new return path (``build/dtc``, run ``top_final2``) kept its fast-corner hold at +0.2 ps on the
paths from ``scan_in[6]`` and ``scan_in[4]`` into the chains' first flops, and sign-off reads
shift paths about 7 ps worse than the flow (``exp_c_t`` above). The last repair now pads every
end under the margin. On that return path the fast-corner hold after it was +11.6 ps, for 11,165
added cells in that stage where the first pass had added 3,946. The final top of this round
(run ``top_final4``, the return path of commit 78be75e) reads +21.8 ps of setup and +10.3 ps of
fast hold after its repair, and holds 11,977 hold buffers: scan 5,340, depth-test inputs 3,261,
spine registers 1,701, L2 inputs 1,543, other inputs 126, outputs 4 and APB 2. That is about half
of the 22,369 of the rebuild of eacb36f. The hold delay on the port inputs costs their setup
slack, which the L2 port's record below takes up.

Static drop at the top
----------------------

Run ``top`` read 2.5166% (17.6 mV) on VSS at slice 0, (64.48, 133.92) um, against the top's 2.5%,
with VDD within. The M8 and M9 straps were 1.6 um wide at a 25 um pitch, and each VSS bump stood
half a pitch east and half a pitch north of its VDD bump, so that the south-west slice lay
farthest from any VSS bump. Each 16 um pad landed on one strap of its rail.

The straps now run at a 12.5 um pitch on both layers, the bumps of both rails stand on the same
rows with VSS half a pitch east, and each pad stands centred on two straps of its rail, whose
points under it all feed it (``flow/top_pdn.tcl``, ``flow/top_power_sources.py``). A sign-off
run of the drop alone on the rebuilt top (``ir_dtc``, without the slices' own power, since their
run was not there yet) read VDD 0.79% and VSS 1.77%. The whole run ``top`` on the final top,
with each slice at the 32.29 mW of its own run (298 mW in all), read VDD 1.87% (13.1 mV) and VSS
1.99% (13.9 mV), against 2.5%.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3243 s
         note: static, with ideal supplies: VDD at the 1728 points of power.sources;
         VSS at the 1728 points of power.sources

Static drop at the top, under the L2 pins
-----------------------------------------

The whole run ``top`` on ``top_final5`` (commit 1da8eb7, the layout of commit ce43cce) passed 28
checks and failed one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3056 s
         fail drop/VSS: 2.751 % (at most 2.5), 19.3 mV at input21908 (154.926, 844.02)
   SIGNOFF FAIL dtc (not signed off): 28 passed; failed: ir

The worst 65 points over 17.5 mV all lie on the top row's VSS rail (y = 844.02 um, the core's
north edge) between x = 140 and 165 um, where the L2 port's input buffers stand. In the
extracted grid (``ir/VSS.current.csv``) that rail has its stacks from M2 up to the straps every
5.4 um along the die, except between x = 131.2 and 206.8 um, under the L2 pins, where the M5
straps stop short of the edge; the rails of every other row have their stacks there. Over that
75 um the rail is fed only along its own length. The base of ``top_final4`` had the same gap
and passed at 1.99%; the new constraints that keep the L2 margin made setup repair size the
port's input buffers up (``input21908`` is ``BUFx3_ASAP7_75t_SL``; the top's SLVT share went
from 5.4% to 9.2%), so the rail carries more current.

The floorplan (``flow/top_floorplan.tcl``) now cuts the top row from half a strap pitch west of
the first L2 pin to half a pitch east of the last (x = 123.876 to 205.200 um), so that no cell,
tap or fill stands on that stretch of rail; the buffers go one row down, whose rails have their
stacks. A first try with a hard placement blockage over that stretch stopped the placement check
(``DPL-0033``), since the taps that stand in the row are fixed under it. The whole run ``top`` on
the rebuilt top (``top_final6``, commit 63f9efb) then read, with each slice at its run's
32.29 mW:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2980 s
   drop map: runs/top_drop_VDD.png, 387634 points, worst 13.05 mV (1.86%)
   drop map: runs/top_drop_VSS.png, 387634 points, worst 11.89 mV (1.70%)
   SIGNOFF PASS dtc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Idle power
----------

``make idle-power`` on ``top_final6`` failed: idle 9.684 mW over full load 61.144 mW of
standard-cell power at TT, 15.8% against 15% (an earlier top read 14.4%). The testbench's
``idle`` run keeps the clocks running and sends no request for 3,000 cycles, and, as the
interface allows, drives random values on the depth-test request bus and the L2 read-data bus
while their valids are low. ``make idle-breakdown`` splits the same windows by cell class
(``checks/power_classes.py`` on the check's own per-instance report):

.. code-block:: text

   power classes: top cells by class (the slices whole)            top_final6, idle window
     class                          cells    int mW switch mW   leak mW  total mW
     slices, SRAMs included             8     0.053     0.010     4.505     4.569
     hold buffers                   13576     2.270     0.640     0.007     2.918
     clock tree                       842     1.307     1.204     0.005     2.515
     flops and latches              17142     1.806     0.000     0.049     1.855
     input buffers                    880     0.297     0.442     0.003     0.742
     repair buffers                 20546     0.112     0.452     0.109     0.673
     logic                          18568     0.143     0.357     0.022     0.521
   power classes: hold buffers by what drives their chain
     dt_req inputs                   2846     0.980     0.288     0.000     1.268
     l2_rdata inputs                 1772     0.727     0.185     0.006     0.917
     AO32x1 outputs                  1207     0.417     0.129     0.000     0.546

The slices' 4.569 mW is almost all the SRAMs' leakage (4.125 mW), which the ratio leaves out.

**Cause.** Hold buffers took 2.9 mW of the 9.7 mW, and 2.9 mW of that on chains fed by the two
idle buses: the port inputs themselves and the depth-test skid's input multiplexers
(``AO32``). Each port input needs about 40 to 70 ps of hold delay at FF, since its budget counts
from the register nearest the mean clock arrival and sign-off credits no common clock path
between that register and the capture register. The repair built that delay from BUFx2 and
BUFx4 cells, 14 to 20 ps each at FF, and every one of them toggles with the bus.

**Fix.** The kit's delay cells (``HB1xp67`` to ``HB4xp67``) give the same delay for about half
the energy and input capacitance of a BUFx2, but in coarser steps and with the same loss of
setup at SS for each ps of hold at FF. The platform bars them with every other ``xp`` cell. Each
hold repair of the top (after the tree, on the global routes and on the routed database) now
frees them, pads every end that keeps 25 ps of setup with them (``HOLD_CELL_SETUP_MARGIN``), bars
them again and pads the rest with buffers. The slice is unchanged. A first trial that let the
delay cells pad every end left the L2 read-data inputs at +129.4 ps against 409 ps in the path
report (under the plan's 130 ps) and the flow's setup at SS at -3.6 ps; with the setup margin
(commit 6e266cb, run ``top_final7``) the flow keeps +2.3 ps at SS and +10.9 ps of fast hold.

======================================= ================ ================
top, final database                      ``top_final6``   ``top_final7``
======================================= ================ ================
hold buffers                             13,576           11,531
of them delay cells                      0                10,773
depth-test port inputs                   2,767            1,607
L2 port inputs                           1,781            879
scan                                     5,068            5,414
spine register to register               3,382            3,282
top cells (taps, fill and slices aside)  72,526           70,482
flow setup at SS, fast hold              +5.3 ps, +10.3   +2.3 ps, +10.9
idle hold-buffer power (TT)              2.918 mW         0.855 mW
idle, standard cells (TT)                9.684 mW         7.651 mW
full load, standard cells (TT)           61.144 mW        58.825 mW
idle over full load (TT)                 15.8%            13.0%
======================================= ================ ================

``make idle-power`` passes on ``top_final7`` (the run ``make idle-breakdown`` of commit a4dae0a,
which writes the same figures):

.. code-block:: text

   power: idle: standard cells 7.651 mW (all 11.776 mW, SRAMs 4.125 mW), activity on 100.0% of pins
   power: workload: standard cells 58.825 mW (all 106.008 mW, SRAMs 47.182 mW), activity on 100.0% of pins
   power: idle 7.651 mW / workload 58.825 mW = 13.0% (at most 15%, corner TT, standard cells)
   PASS idle power ratio 13.0%

What remains of the idle power is the top's clock tree (2.515 mW), the clock pins of the spine's
17,142 flops and latches (1.853 mW) and the port inputs' buffers and hold delay (1.6 mW). The delay cells cost the top's setup
2 to 3 ps at SS in the flow, and the L2 inputs' margin (see L2 port margin).

The slice's own timing and flat timing
--------------------------------------

Flat timing of the first final block gave +16.4 ps of setup inside the slices at func SS, where
the slice's own sign-off run gave +31.5 ps. Both figures come from one netlist and one set of
constraints for the slice's inside. They differ in the wires' parasitics: the flat check reads
the SPEF that the layout flow extracts, and sign-off extracts its own. On the slice rebuilt in
this round, the path that was the flat check's worst (``u_repack.line_samples[1]`` to
``u_repack.l2_wr_data[68]``, through three long wires) reads +93.6 ps with the flow's SPEF and
+107.8 ps with sign-off's, in one session and with the layout constraints:

.. code-block:: text

   flow SPEF      u_repack.l2_wr_data[68]$_DFF_P_/D   1164.5  1070.9   93.6 (MET)
   sign-off SPEF  ... rebuffer815/Y (BUFx2)  16.6 fF  77.7 ps ... slack 107.8 (MET)

Sign-off's worst path of the rebuilt slice at func SS is +31.0 ps, from ``u_tag.select[3]`` into
the data array's clock gate (``u_data.u_data_gate.u_icg``); the flow's own worst is +21.1 ps, at
``scan_out[15]``, which the layout constraints time at the functional clock from the chain's
lockup latch. The slice's constraints are therefore not kinder than the flat check's; the flat
figure is pessimistic by the difference between the two extractions on long wires, and sign-off's
extraction is the one that signs off. The flat check stays as it is, on the flow's SPEF.

``make flat-timing`` on ``top_final7`` and its slices (commit f09d8d1) passes. Its worst setup is
the same path as sign-off's, inside the L2 port's line address (``u_l2_port.u_line_addr.partial[1][0]``
to ``pair[0][17]``), at +3.6 ps on the flow's extraction against sign-off's +8.0 ps:

.. code-block:: text

   scope mode corner        setup ps    hold ps  unannotated  unconstrained
   flat func SS                  3.6       24.2            0              0
   flat func FF                261.2        6.8            0              0
   flat shift SS               504.7       24.2            0              0
   flat shift FF               784.5        6.8            0              0
   slice func SS                23.8       10.0            0              0
   slice func FF               100.7        2.9            0              0
   PASS flat timing

L2 port margin
--------------

The plan keeps 130 ps of setup slack at SS on every ``l2_*`` path of the base, so that the late
change can take 91 ps. The final top of commit 78be75e (run ``top_final4``) kept, in the flow's
own report at SS: ``l2_rreq`` in +106.2 ps and out +115.8 ps, ``l2_wr`` in +32.5 ps and out
+101.7 ps, ``l2_rdata`` in +110.5 ps and out +220.0 ps. Only ``l2_rdata``'s outputs kept the
130 ps.

**Cause.** The margin was spent by the repair on the routed top. After the clock tree the same
top kept ``l2_wr`` in at +130.3 ps (``build/dtc/4_cts_timing_SS.txt`` of that run); the last
repair pads every end under the hold margin, and the L2 inputs need hold delay at FF, since a
port's budget counts from the register nearest the mean clock arrival and sign-off credits no
common clock path between that register and the capture register. On ``l2_wr_ready`` that
repair put three buffers on the port's net ahead of all its branches, 102 ps at SS, and the path
into ``u_l2_port.u_wr_buffer.read_select[0]`` ended at +32.5 ps:

.. code-block:: text

   409.0 1069.0 v input external delay
    32.7 1105.6 v input21871/Y (BUFx2_ASAP7_75t_L)
    34.5 1140.1 v hold36090/Y (BUFx2_ASAP7_75t_R)
    28.2 1168.3 v hold36091/Y (BUFx2_ASAP7_75t_R)
    39.2 1207.4 v hold37503/Y (BUFx4_ASAP7_75t_R)
    ...
         1404.8   data arrival time          32.5 slack (MET)

The layout constraints timed the L2 port at the base's 409 ps, so no step knew that the plan
wants 130 ps more: hold repair may spend any setup slack above zero.

**Fix.** The layout constraints (``constraints/dtc_flow.sdc``) now time the L2 port at
409 + 130 = 539 ps, inputs and outputs. Synthesis and setup repair then work on the paths under
the margin, and hold repair, which keeps setup slack above zero, must put its delay on the short
branches. Sign-off keeps the specification's 409 ps. The first trial (``exp_l2``, commit
76183c0) kept every L2 path at 139 ps or more, but a shift input, ``scan_in[4]``, met hold by
7.6 ps in the flow and missed it by 4.4 ps in a sign-off timing run (``--only slack``), since
sign-off's reference register for the core clock's ports arrives about 14 ps later at FF than
the flow's. The scan inputs of the core clock are therefore held 15 ps early in layout; their
setup is timed only in shift, at 10 ns. That trial (``exp_l2b``, commit ce43cce) passed
sign-off's slack and electrical checks (setup +27.1 ps, hold +3.5 ps), and ``make`` rebuilt the
same database in ``build/dtc`` (run ``top_final5``).

================ ============================ ======================= ======================= =======================
L2 path at SS    ``top_final4`` (flow report) ``top_final5`` (409 ps) ``top_final6`` (409 ps) ``top_final7`` (409 ps)
================ ============================ ======================= ======================= =======================
``l2_rreq`` in   +106.2 ps                    +159.1 ps               +140.3 ps               +132.9 ps
``l2_rreq`` out  +115.8 ps                    +244.2 ps               +142.4 ps               +140.5 ps
``l2_wr`` in     +32.5 ps                     +150.6 ps               +137.7 ps               +154.4 ps
``l2_wr`` out    +101.7 ps                    +229.1 ps               +135.3 ps               +132.7 ps
``l2_rdata`` in  +110.5 ps                    +150.7 ps               +135.4 ps               +132.3 ps
``l2_rdata`` out +220.0 ps                    +288.4 ps               +239.0 ps               +244.3 ps
================ ============================ ======================= ======================= =======================

The ``top_final5`` to ``top_final7`` figures are ``build/dtc_eco/l2_paths_base.txt`` of runs
``eco_final2`` to ``eco_final4``: the base's final database under ``constraints/dtc.sdc`` at SS
with the layout's extraction. The flow's own port summary of each database, under the layout
constraints at 539 ps, reads a few ps less: on ``top_final5`` the L2 inputs at +12.1 to +20.6 ps,
that is +142.1 ps or more against 409 ps; on ``top_final6`` at -4.6 to +0.3 ps, that is +125.4 ps
or more (``build/dtc/6_final_timing_SS.txt``), under the plan's 130 ps by that summary while the
path report keeps 135.3 ps. The cost fell elsewhere. On ``top_final5`` the flow's worst setup at
SS went from +21.8 to +12.1 ps (an L2 input at 539 ps; the depth-test inputs +13.5 ps), its fast
hold from +13.5 to +10.6 ps, and the hold buffers from 11,977 to 11,449 (L2 inputs 1,543 to 1,356,
spine register to register 1,701 to 1,902). ``top_final6``, placed anew around the cut row, holds
13,576 (spine register to register 3,382, L2 inputs 1,781, scan 5,068, depth-test inputs 2,767),
and its flow reads +5.3 ps of setup at SS and +10.3 ps of fast hold (``build/dtc/6_final.log``).
``make check-eco-band`` finds no cell with logic in the north band's east third, which the late
change needs free; the base of ``top_final4`` had one repair buffer there.

Sign-off reads these inputs lower than the path report: +129.3 ps on ``top_final6`` and +127.1 ps
on ``top_final7`` (the ``l2_rdata`` inputs in runs ``top``), under the plan's 130 ps. Sign-off picks
the ports' reference register at each corner alone and reads its own extraction; the path report
picks it from both corners at once.

**Margin in sign-off's terms.** ``make l2-margin`` now times every L2 input and output at SS on
the netlist, SPEF and effective constraints of a whole sign-off run of the top, and fails under
130 ps. On run ``top`` of ``top_final7`` it fails:

.. code-block:: text

   l2 margin: l2_rreq   input  setup at SS   129.2 ps  l2_rreq_ready -> u_l2_port.u_rreq_buffer.read_select[2]$_DFF_P_/D
   l2 margin: l2_rdata  input  setup at SS   127.1 ps  l2_rdata_data[51] -> u_l2_port.pin_rdata_data[51]$_DFF_P_/D
   l2 margin: l2_wr     input  setup at SS   151.1 ps  l2_wr_ready -> u_l2_port.u_wr_buffer.read_select[0]$_DFF_P_/D
   FAIL l2 margin: worst 127.1 ps on the L2 port at SS (at least 130)

The outputs kept 205.8 ps or more there. The path of ``l2_rdata_data[51]`` carried two HB3
delay cells and two buffers of hold delay, 211 ps at SS for about 70 ps at FF, since the L2
registers' clock arrives 89 ps before the ports' reference at SS and 54 ps after it at FF.

**Fix.** The layout constraints now time the L2 inputs' setup at 547 ps, 8 ps later than the
margin asks. With that alone (trial ``top_t8``), sign-off read the L2 port at +149.9 ps or more,
but its fast hold fell to +2.5 ps on ``l2_rdata_data[17]``, 7.6 ps under the layout's +10.1 ps,
since sign-off's reference register at FF is not the layout's. Holding every L2 input
6 ps early in layout (trial ``top_t9``) bought only 1.5 ps of that hold, and its extra delay on
``l2_rdata_valid``, which feeds the L2 pin registers' clock gate enable, left that enable 3.1 ps
under its setup on the global routes, whereupon setup repair rebuffered the whole top (8,444
buffers, 78,229 top cells). Holding the read data alone early (trial ``top_t10``) moved the
thin hold to ``l2_wr_ready``, where sign-off read -0.6 ps. The final top, ``top_final8``
(commit 4b0cb0c), holds every L2 input but ``l2_rdata_valid`` 6 ps early, and setup repair on the
global routes no longer adds buffers (``flow/top_global_route.tcl``); in the three other trials
it had added none. Sign-off's timing checks on each (``--only parasitics,slack,corners,electrical``),
with ``make l2-margin`` on the same runs:

============================== ============== ============== ============== ============== ==============
figure (sign-off)              ``top_final7`` ``top_t8``     ``top_t9``     ``top_t10``    ``top_final8``
============================== ============== ============== ============== ============== ==============
``l2_rreq`` in                 +129.2 ps      +173.2 ps      +154.3 ps      not run        +150.6 ps
``l2_rdata`` in                +127.1 ps      +165.2 ps      +151.7 ps      not run        +157.7 ps
``l2_wr`` in                   +151.1 ps      +149.9 ps      +159.8 ps      not run        +151.4 ps
L2 outputs, worst              +205.8 ps      +218.1 ps      +218.3 ps      not run        +209.5 ps
setup, whole top (func SS)     +8.0 ps        +36.0 ps       +31.9 ps       +5.0 ps        +48.6 ps
hold, whole top (FF)           +8.9 ps        +2.5 ps        +4.0 ps        -0.6 ps        +3.7 ps
top cells                      70,482         69,855         78,229         69,988         70,315
hold buffers                   11,531         10,827         10,773         10,960         11,285
============================== ============== ============== ============== ============== ==============

The whole run ``top`` on ``top_final8``, in ``make signoff`` on a clean checkout of commit
1b0c9cf, ends in SIGNOFF PASS with 29 checks and the same timing figures, and ``make l2-margin``
after it passes at +150.6 ps:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed      VDD 1.8641 %, VSS 1.6984 % (at most 2.5)
   PASS  drc          3 of 3 items passed      561 of the die's 2805 windows
   SIGNOFF PASS dtc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS l2 margin: worst 150.6 ps on the L2 port at SS (at least 130)

The L2 port now keeps 20.6 ps above the plan's margin in sign-off's terms. The cost is the fast
hold, +3.7 ps on ``l2_wr_ready`` into ``u_l2_port.done_upper[4]`` with the 8 ps of hold
uncertainty inside it, where ``top_final7`` kept +8.9 ps. Sign-off's choice of reference register
moves the L2 inputs' hold by up to 8 ps from the layout's between one database and the next, and
the window between the setup at 547 ps and the hold at -6 ps leaves no room for more padding on
``l2_wr_ready``, whose hold delay sits on the branches to its registers. Clocking the L2 input
registers earlier, which would widen that window, was not tried. The layout's own report of
``top_final8`` reads +3.7 ps of setup at SS under its 547 ps (+141.7 ps against 409 ps) and +9.2 ps
of fast hold.

``make drop-maps`` draws each rail's worst drop over the top's own cells at 2 um a pixel, blue for
none and red at the top's 2.5% (``runs/top_drop_VDD.png``, ``runs/top_drop_VSS.png``). The maps
in the repository come from the whole run ``top`` on ``top_final6``: VDD peaks at 13.05 mV (1.86%)
and VSS at 11.89 mV (1.70%). On ``top_final5`` the VSS map showed the stretch of the top row under
the L2 pins in red (19.26 mV, 2.75%).
The slices are grey, since sign-off takes each as one block and their own drop comes from run ``slice``
(VDD 0.41%, VSS 0.20%).

Repeaters on the trunks
-----------------------

``make trunk-repeaters`` (``flow/trunk_repeaters.py``) reads a routed top DEF and follows every
bit of each trunk hop from its launching register or slice pin to its capture register, counting
the repeaters that the layout put on the way apart from the hold buffers and the logic. The plan
puts a register every 300 to 400 um along the spine, and the longest hops measured on
``top_final8`` agree: 384 um from the address generator to the request trunk register, 388 um and
357 um on the return trunk, and 396 um from the L2 read data's upper register to its lower one,
cell to cell. Columns selected from ``build/dtc/trunk_repeaters.txt`` (lengths in um):

.. code-block:: text

   segment                                        bits  route   rep./path  rep. max  um/rep
   request: address generator to trunk register    586  384.5     4.10        6       93.7
   request: trunk register to row 3 registers      586  177.0     1.53        4      115.4
   return: north merge to middle merge             540  388.5     4.00        5       97.1
   return: middle merge to output buffer           540  356.9     3.77        5       94.7
   L2 write: lower merge to upper merge            283  188.0     1.64        4      114.4
   L2 read: upper register to lower register       261  396.4     4.93        7       80.5
   all: 14281 repeaters, 384 hold buffers

The trunks hold 14,281 repeaters, 70% of the 20,511 repeaters that the layout put in the top. Against them stands
the spacing at which a repeated ASAP7 wire is fastest: the kit's wire resistance and capacitance
on M3, M5 and M7, weighted by the layers that the trunks use (about 40%, 32% and 25%), and
BUFx3's delay and input load at SS give 112 to 136 um between repeaters, or 2.0 to 3.0 repeaters
on a 390 um hop. The layout puts 3.8 to 4.9 repeaters there, 80 to 97 um apart, so the long
hops carry 1.3 to 2 times the repeaters that the wire needs. Nearly all of them (20,038 of the
top's buffers) first appear at the timing-driven global placement, which times the top before
the tree is built: its log reads a worst slack of -1.1 ns and a total of -480 ns, and its repair
there grew the cell area by 21%. Which paths made that slack was not traced; the scan enable's
paths into ``pclk``, which the layout constraints bound and no repair can meet, are the likely
cause. No run tried to remove the surplus, since it changes the signed-off base; it costs area
and some idle power, not timing. The short hops are padded too (0.87 repeaters a bit from the
trunk register to row 2's registers over 80 um, where none is needed).

The late change adds 81 repeaters (``BUFx3``, beside row 1 on the spine's west edge) on the L2
write hop from rows 0 and 1 into the lower merge, all listed as added in its cell changes.
``top_final7`` held 14,251 repeaters and 642 hold buffers on the trunks, 497 of them on the L2
read data's first hop, against 265 on ``top_final8``. The count stops with an error on a cut
DEF, on a register name that matches nothing, on an unknown cell name on a path and on a
missing LEF, each tried once on a bad copy.

Reads and write bursts of one L2 line
-------------------------------------

Tiles of overlapping surfaces, or of rows closer than the pitch, share one L2 line. A fill
compared only its own region with its slice's evictions, and the L2 port started it without
looking at the other slices, so the testbench's new ``line_order`` run saw a read of a line go
to ``l2_rreq`` while a write burst of the same line waited. In case A (one slice, pitch 0) the
read was offered 20 cycles after the miss, while the eviction's burst waited for
``l2_wr_ready``; in case B (two slices) 17 cycles after, with none of the other slice's eight
beats taken. The ``random`` run, which now ends with traffic on shared lines, failed the same
way on every seed tried.

Each slice now counts its evictions from the victim read until a cycle after their
``l2_wr_done`` pulses and drives ``l2_wr_pending`` while the count is not zero. The region
compare and its 92 tile flops are gone. The L2 port registers the eight flags twice and starts
a fill only when none is set and no read waits at the pins, and a write burst whose line the
waiting read offers is held in a check state until the L2 takes the read. Both halves have a
bench case that plants them back (``make bench-cases``), and the protocol models were run again
with two regions on one line (``doc/protocol_models.rst``).

The first synthesis of the new top came to 36,166 cells, 158 over the ceiling of 36,000 once
the slices are left out: the port's comparison and the write state's new code made synthesis
map parts of the write merges with 290 more inverters. With one read at the pins at a time,
the two-entry output buffer of ``l2_rreq`` became a single register, and the write state kept
the old code for the open burst; synthesis then gave 35,863 (35,855 without the slices).

The slice needed a new placement density (``runs.rst``, runs ``slice_line_order_1`` to ``_4``):


==================================== ================ =================== =====================
slice run, density                   global route     detailed route      routed repair
==================================== ================ =================== =====================
``slice_line_order_1``, 0.62         14% of the die   204 violations,     not reached
                                     over, up to 139% 109 after a second
                                     near (106, 83)   call
``slice_line_order_2``, 0.60         7% over, 46      clean               1,905 hold buffers,
                                     tracks over 115%                     5,423 violations
``slice_line_order_3``, 0.62, place  2,241 edges      clean               1,976 hold buffers,
of the response registers 36 um wide over, all free                       4,706 violations
``slice_line_order_4``, 0.61         2,127 edges      clean               1,804 hold buffers,
                                     over, all free                       clean
==================================== ================ =================== =====================

At 0.62 the response and eviction registers beside the spine edge crowded the routes at
(106, 83) um, where the first route stopped. At 0.60 the cells spread over the strip beside the
request pins, so the routed repair found no room there for the hold buffers of the request
inputs and its route stalled at (110 to 130, 120 to 180) um. A wider start place for the
response registers at 0.62 moved the crowding to the same strip. At 0.61 both routes end clean.
The slice of record keeps +5.5 ps setup at SS and +6.9 ps hold at FF in the layout's timer,
against +21.1 ps and +6.8 ps before; sign-off reads +33.6 ps and +2.2 ps (run ``slice``).

The top and the late change were built on that slice. The top's layout timer reads -2.3 ps on
the L2 read data inputs, which it times at 547 ps, against sign-off's 409 ps, and +10.0 ps of
hold at FF. Sign-off's whole runs on these databases:

.. code-block:: text

   SIGNOFF PASS dtc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_hit_latency_loaded_cycles: 34 (at most 13) [open: 34 cycles against 13 ...]
   SIGNOFF OPEN dtc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN dtc_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   PASS l2 margin: worst 135.6 ps on the L2 port at SS (at least 130)

=================================== ================ ================ ================
figure                              release 1.0      this release     late change
=================================== ================ ================ ================
slice setup / hold (ps, sign-off)   +31.0 / +2.6     +33.6 / +2.2     the base's slice
top setup / hold (ps, sign-off)     +48.6 / +3.7     +35.0 / +8.4     +18.8 / +8.9
L2 margin at 409 ps (ps)            +150.6           +135.6
drop VDD / VSS, top (%)             1.86 / 1.70      1.86 / 1.70      1.86 / 1.70
drop VDD, slice (%)                 0.41             0.48             the base's slice
top cells at synthesis              35,825           35,855
idle power (%)                      12.7             12.6             13.9
hold buffers, slice / top           4,445 / 11,285   4,370 / 9,976    9,900 (top)
=================================== ================ ================ ================

Flat timing on the base passes with +25.7 ps of setup at func SS and +7.0 ps of hold at FF.
Its first two starts in this round were stopped, once by hand and once by the kernel for memory
beside the slice's sign-off run, and ran whole the third time. Not run: flat timing on the late
change.

The late change idles at 0.90 mW more than the base. ``make idle-breakdown`` on both tops
(``CHECKS_BUILD=build/breakdown_base``, and ``build/breakdown_eco`` with ``TOP=build/dtc_eco``)
puts almost all of it in the cells on the L2 inputs' moved wires: idle activity still reaches the
``l2_rdata`` pins, and the late change drives it about 110 um further.

.. code-block:: text

   class              base cells   base mW   late change cells   late change mW
   input buffers             875     0.603                 803            0.979
   hold buffers            9,976     0.832               9,900            1.115
     of l2_rdata inputs      773     0.205                 696            0.488
   repair buffers         20,697     0.830              21,379            1.062
   clock tree              1,186     2.359               1,186            2.363
   flops and latches      17,110     1.858              17,110            1.858
   logic                  18,626     0.512              18,626            0.513

Grant aiming behind a read backlog
----------------------------------

Each return merge hints the slices that still owe a response. The count of owed responses
started at the read's issue, so behind a backlog of reads at a merge the hint aimed the grant at
a slice whose responses were still three or four cycles up the pipeline while the other slice's
response waited at the merge. A 2:1 hit stream between the merge's two slices then left one
merge cycle in four idle. The count now starts in the cycle in which the read's response is due
as a hit (commit 6a82ffb), and the testbench's ``backlog_split`` run checks each merge with a
backlog built until ``dt_req`` stalls and 300 hits in the order a, a, b.

.. code-block:: text

   ERROR 2725.637 ns [backlog split] slices 6 and 7: 0.761 beats a cycle at dt_rsp behind the backlog, idle in 94 of the 394 cycles from its last response to the stream's last
   backlog_split: slices 4 and 5: 31 backlog reads answered, the last at cycle 3092; 300 stream responses in the 300 cycles after it, dt_rsp idle in 0

============================== ================ ================
figure                         before (c25b368)  after (6a82ffb)
============================== ================ ================
backlog_split, slices 6 and 7  0.761            1.000
backlog_split, slices 4 and 5  0.761            1.000
backlog_split, slices 0 and 1  0.833            1.000
backlog_split, slices 0 and 2  0.833            1.000
sustained hit latency, reads   34 cycles        18 cycles
sustained, a quarter writes    15 cycles        14 cycles
============================== ================ ================

The latency figures come from the bench of sign-off runs ``slice`` and ``slice_owed``;
``make bench`` and ``make bench-sim`` pass 21 of 21 runs on the mended RTL.

The top built from the mend had a load buffer of ``repair_design`` (``load_slew23516``, at x
242.136 um) in the north band's east third, whose blockage is soft, and the band check of the
late change failed on an earlier build of the same RTL. Each top stage now moves such cells to
the room's west edge before it legalizes and stops if any is left (commit 17a7903). On
``build/dtc/3_place.odb`` the stop fires (``room: 1 cells with logic in the north band's east
third``) and passes once the cell is moved. ``top_owed`` moved one cell at the tree stage and
one at the tree's repair, and ``make check-eco-band`` then passed both halves. The sign-off
of this design follows in the next section.

The slice's run for the top's levels check
------------------------------------------

Run ``top_owed`` ended in SIGNOFF FAIL with ``levels`` failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail dtc_slice: no run of its own has judged this GDS

A slice run's ``report.json`` lists the files that it judged with their hashes, the slice's
GDS among them, and the top's check looks for a slice run on the same GDS and RTL. Both GDS
writers (``flow/gds_merge.py``, ``flow/top_gds.py``) put the time of writing into the
library header, so a GDS stage redone on unchanged content gave new bytes that no slice run
had judged. The build of ``top_owed`` was not kept, so which redo of the slice's GDS came
between ``slice_owed`` and ``top_owed`` is not known. Commit a6d4f01 writes each GDS without
time stamps (the slice's GDS written twice from one DEF now gives the same md5,
``e3edb86b...``) and names the report of ``make signoff-slice`` under the slice's
``[[macro]]`` in the top's and the late change's configurations.

Sign-off of the mended design
-----------------------------

The slice (``slice_gds``), the base's top (``top_gds``) and the late change (``eco_gds``)
were built from commit a6d4f01 in ``build/``, and the whole runs ran by ``make signoff-slice``,
``make signoff-top`` and ``make signoff-eco`` (``--record``, 8 cores), the top's and the late
change's side by side.

.. code-block:: text

   SIGNOFF PASS dtc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail bench_hit_latency_loaded_cycles: 18 (at most 13) [open: 18 cycles against 13 ...]
   SIGNOFF OPEN dtc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN dtc_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The late change against its base (``make report-eco``, ``make check-eco-band``):

.. code-block:: text

   change           cells  percent
   added             1158     1.56
   removed           1121     1.51
   resized           1138     1.54
   moved               28     0.04
   moved+resized      766     1.03
   total             4211     5.69      of 74011, limit 7401 (10%)
   cells (master, place)          base     866  eco     866  only base     0  only eco     0  changed     0
   sinks (pin, net)               base   17118  eco   17118  only base     0  only eco     0  changed     0
   nets (wires)                   base     868  eco     868  only base     0  only eco     0  changed     0
   band check: 590 l2_ pins, centres from x 220.368 to 327.824 um
   band check: passed

The top's setup slack at func SS is +0.8 ps, on the spine path from a row 1 capture buffer's
valid copy to the south merge's count (``u_ret.g_capture[1]...has_entry_copy`` to
``u_ret.u_south.g_deep.count[0]``); flat timing reads the same path at +10.2 ps. The own
checks on the same databases:

.. code-block:: text

   PASS flat timing                 flat func SS setup +10.2 ps, flat func FF hold +7.0 ps
   PASS idle power ratio 13.7%      base: idle 8.284 mW / workload 60.405 mW
   PASS idle power ratio 14.5%      late change: idle 8.842 mW / workload 60.964 mW
   FAIL l2 margin: worst 122.0 ps on the L2 port at SS (at least 130)

The L2 margin's worst path is ``l2_rdata_data[238]`` to its pin register: the port's
reference register is clocked at 737.7 ps at SS and the pin register at 621.6 ps, and the
input passes an input buffer and four hold buffers (173 ps of the 220 ps from the pin). The
layout timed the same inputs at 547 ps and ended at -2.1 ps there, which is +135.9 ps at
409 ps; sign-off reads 13.9 ps less. On c25b368's layout sign-off's margin read +135.6 ps. ``l2_wr_ready`` reads +129.8 ps and ``l2_rreq_ready`` +133.8 ps. The late
change, which takes 91 ps of the margin, meets its 500 ps on every L2 path in ``eco_gds``.
No layout was tried against this miss.

The mended top holds 15,322 hold buffers where c25b368's held 9,976 (``flow/hold_classes.py``):
5,283 on the spine's register-to-register paths (1,815 before), 5,159 on shift paths, 2,357
on the depth-test inputs, 1,378 from slice to spine and 1,075 on the L2 inputs. The idle ratio
rose from 12.6% to 13.7% in the base and from 13.9% to 14.5% in the late change. The cause was
not traced.
