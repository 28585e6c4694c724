Runs
====

Every layout run that decided something, newest last. Slack is the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps of setup uncertainty, from the flow's own timer with ideal
clocks and estimated wires unless the stage says otherwise. Hold, DRC and overflow are blank
where the stage does not reach them. Area is the cell area without macros and taps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 9 9 7 14 7 12

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
   * - slice_place_1
     - a9e4cbe
     - placement
     - -191
     - -47.1
     -
     - 20% of the die, peak 401%
     -
     - 30,990
   * - slice_place_2
     - a9e4cbe
     - placement
     - -132
     - -13.4
     -
     - 10%, peak 138%
     -
     - 30,990
   * - slice_place_3
     - a9e4cbe
     - placement
     - -129
     - -21.9
     -
     - 5%, peak 132%
     -
     - 30,990
   * - slice_place_4
     - 4bbc747
     - placement
     - -44.3
     - -0.41
     -
     - 10%, peak 132%, no edge short
     -
     - 33,951
   * - top_place_1
     - c4d7640
     - placement
     - -695
     - -155.6
     -
     -
     -
     -
   * - top_place_2
     - c4d7640
     - placement
     - -469
     - -124.9
     -
     -
     -
     -
   * - top_place_3
     - e1510fe
     - placement
     - -378
     - -99
     -
     -
     -
     -
   * - top_place_4
     - 21497c4
     - placement
     - -292
     - -23.0
     -
     - 32 gcell edges over adjusted capacity, all with free tracks
     -
     - 58,994
   * - slice_place_5 (125.28 x 187.92 um)
     - 2a676cc
     - placement
     - -16.1
     - -0.02
     -
     - none over real capacity
     -
     -
   * - top_place_5 (331.64 x 853.2 um)
     - 2a676cc
     - placement
     - -270
     - -29.0
     -
     -
     -
     -
   * - slice_route_1
     - 2a676cc
     - detailed route, extracted
     - -494
     - -6.5
     - +12.7 (SS)
     - none; 939 edges over adjusted capacity, all with free tracks
     - 0
     -
   * - slice_place_6 (123.984 x 185.76 um, guides in regions)
     - b81d4a1
     - placement
     - -367
     - -50.0
     -
     - 36% of the die over, peak 1,212%
     -
     - 32,368
   * - slice_place_7 (eviction rows in regions)
     - b81d4a1
     - placement
     - -88
     - -1.6
     -
     - 19% of the die over, peak 203%
     -
     - 32,123
   * - slice_route_2 (guides)
     - b81d4a1
     - detailed route, stopped on DRC
     - -19.5 (global route)
     - -0.09
     - +14.5 (SS)
     - none; 4,309 edges over adjusted capacity, all with free tracks
     - 115
     -
   * - slice_grt_3 (straps moved)
     - b81d4a1
     - global route
     - -107
     - -1.0
     - +10.0 (SS)
     - none
     -
     -
   * - slice_grt_4 (response pins lowest, no guides)
     - b81d4a1
     - global route
     - -204
     - -1.6
     - +11.2 (SS)
     - none
     -
     -
   * - slice_route_3 (guides, straps moved, response pins lowest)
     - b81d4a1
     - detailed route, extracted
     - 0 (+16.0)
     - 0
     - +13.5 (SS)
     - none; 1,012 edges over adjusted capacity, all with free tracks
     - 0
     - 32,169
   * - top_place_J (331.64 x 853.2 um)
     - d66774b
     - placement
     - -253.7
     - -16.6
     -
     -
     -
     - 55,582
   * - top_place_K (329.048 x 844.56 um, new slice views)
     - d66774b
     - placement
     - -373.0
     - -10.5
     -
     -
     -
     - 53,886
   * - top_place_P
     - f55db7f
     - placement
     - -201.3
     - -19.3
     -
     -
     -
     -
   * - top_place_Q
     - 15f29ed
     - placement
     - -94.3
     - -1.7
     -
     -
     -
     - 61,393
   * - top_place_Z (fill pin register, per-row read grants)
     - 1c1391b
     - placement
     - -273.9
     - -5.4
     -
     -
     -
     - 60,721
   * - top_place_Z8 (parallel set, one-hot merges)
     - bcd7adf
     - placement
     - -10.4
     - -0.05
     -
     -
     -
     -
   * - top_route_T (run Q's placement, routed slice views)
     - 15f29ed
     - final, extracted
     - -25.8
     -
     - +11.3 (SS), +9.7 (FF)
     - none
     - 0
     -
   * - slice_final_1 (repair at both corners, fill, views; sign-off run ``slice_1``)
     - 28f899e
     - final, sign-off's extraction
     - +31.5
     - 0
     - +16.4 (SS), +3.7 (FF)
     - none
     - 0
     - 43,885 placed with fill
   * - top_final_dtc (build/dtc)
     - b5cc1f3
     - final, extracted
     - +54.7
     - 0
     - +20.7 (SS), +9.8 (FF)
     - none
     - 0
     -
   * - top_final_dtc2 (build/dtc2, scan setup left to shift, 20 ps hold margin; sign-off run ``top``)
     - 330deed
     - final, sign-off's extraction
     - +54.5
     - 0
     - +37.1 (SS), +10.5 (FF)
     - none; 1 edge over adjusted capacity
     - 0
     -
   * - slice_final_2 (scan stitched in windows by clock net; records in ``notes-closure.rst``)
     - c1d0161
     - final, extracted
     - +21.1
     - 0
     - +13.6 (SS), +6.8 (FF)
     - none
     - 0
     - 28,214 synthesized; 4,445 hold buffers
   * - top trials ``exp_a`` to ``exp_d`` (scan order, hold margins; on the RTL of eacb36f)
     - c1d0161 to f871f40
     - final, extracted
     - +20.2 to +43.5
     - 0
     - +9.7 to +18.3 (FF)
     - none
     - 0
     - 19,038 to 6,058 hold buffers
   * - top_final2 (row 2 buffers, hold padded under zero only)
     - f871f40
     - final, extracted
     - +35.1
     - 0
     - +0.2 (FF)
     - 2,575 edges over adjusted capacity, up to 119%
     - 0
     - 38,769 synthesized
   * - top_final3 (row 2 buffers, every end under the margin padded; sign-off timing ``f3_t``)
     - c987d7d
     - final, sign-off's extraction
     - +28.4
     - 0
     - +6.2 (FF)
     - as top_final2
     - 0
     - 16,791 hold buffers
   * - top_final4 (owed-read and due-hit hints, early credit)
     - 78be75e
     - final, extracted
     - +21.8
     - 0
     - +31.7 (SS), +10.3 (FF)
     - 9 edges over adjusted capacity, up to 112%
     - 0
     - 35,666 synthesized; 11,977 hold buffers
   * - eco_final (late change on top_final4)
     - c89c487
     - final, extracted
     - +21.3
     - 0
     - +28.0 (SS), +5.1 (FF)
     - none
     - 0
     - 4,304 of 71,257 top cells changed (6.04%)
   * - exp_l2 (L2 port timed at 539 ps in layout; sign-off ``--only slack,electrical``)
     - 76183c0
     - final, extracted; sign-off timing
     - +9.4 at 539 ps (sign-off +19.1)
     - 0
     - +7.6 (FF); sign-off -4.4 (FF) at ``scan_in[4]``
     - 9 edges over adjusted capacity, up to 106%
     - 0
     - L2 paths +139 ps or more at 409 ps
   * - exp_l2b (and the core clock's scan inputs held 15 ps early; sign-off ``--only slack,electrical``)
     - ce43cce
     - final, extracted; sign-off timing
     - +12.1 at 539 ps (sign-off +27.1)
     - 0
     - +19.4 (SS), +10.6 (FF); sign-off +3.5 (FF)
     - 6 edges over adjusted capacity, up to 106%
     - 0
     - the same database as top_final5
   * - top_final5 (``make final-top`` of exp_l2b's constraints)
     - ce43cce
     - final, extracted
     - +12.1 (an L2 input at 539 ps; +142.1 at 409 ps)
     - 0
     - +19.4 (SS), +10.6 (FF)
     - 6 edges over adjusted capacity, up to 106%
     - 0
     - 35,833 synthesized; 11,449 hold buffers; L2 paths +150.6 ps or more at 409 ps
   * - eco_final2 (late change on top_final5)
     - ce43cce
     - final, extracted
     - +17.5
     - 0
     - +19.4 (SS), +8.8 (FF)
     - none
     - 0
     - 3,376 of 70,464 top cells changed (4.79%); L2 paths +17.5 ps or more at 500 ps
   * - top_final6 (the top row cut under the L2 pins)
     - 63f9efb
     - final, extracted
     - +5.3 (flow's corners; L2 inputs +125.4 at 409 ps in the port summary, +135.3 or more in the path report)
     - 0
     - +32.0 (SS), +10.3 (FF)
     - 12 edges over adjusted capacity, up to 107%
     - 0
     - 35,833 synthesized; 13,576 hold buffers
   * - eco_final3 (late change on top_final6)
     - 63f9efb
     - final, extracted
     - +11.6
     - 0
     - +32.0 (SS), +10.3 (FF)
     - none
     - 0
     - 4,781 of 72,526 top cells changed (6.59%); L2 paths +11.6 ps or more at 500 ps
   * - top_final7 (hold padded with delay cells where setup keeps 25 ps)
     - 6e266cb
     - final, extracted
     - +2.3 (flow's corners; L2 inputs +132.3 at 409 ps in the path report)
     - 0
     - +30.8 (SS), +10.9 (FF)
     - none
     - 0
     - 35,833 synthesized; 11,531 hold buffers, 10,773 of them delay cells; idle power 13.0%
   * - eco_final4 (late change on top_final7, L2 inputs at 513 ps and -10 ps in layout)
     - 0db6138
     - final, extracted
     - +6.4
     - 0
     - +30.2 (SS), +10.9 (FF)
     - none
     - 0
     - 2,568 of 70,482 top cells changed (3.64%); L2 paths +13.3 ps or more at 500 ps; sign-off
       ``--only parasitics,slack,corners``: setup +11.5, hold +10.1
   * - top_t8 (L2 inputs' setup at 547 ps in layout; trial)
     - not committed
     - final, extracted
     - +0.7 (an L2 input at 547 ps)
     - 0
     - +29.7 (SS), +7.3 (FF)
     - none
     - 0
     - 10,827 hold buffers; sign-off ``--only parasitics,slack,corners,electrical``: setup +36.0,
       hold +2.5 (FF, ``l2_rdata_data[17]``); ``make l2-margin`` +149.9
   * - top_t9 (and every L2 input's hold at -6 ps in layout; trial)
     - 9fb0df1
     - final, extracted
     - -3.3 (an L2 input at 547 ps)
     - 0.0
     - +33.2 (SS), +4.4 (FF)
     - none
     - 0
     - 78,229 top cells: setup repair on the global routes added 8,444 buffers; sign-off
       ``--only``: setup +31.9, hold +4.0; ``make l2-margin`` +151.7
   * - top_t10 (hold at -6 ps on the read data alone; trial)
     - not committed
     - final, extracted
     - +2.3 (an L2 input at 547 ps)
     - 0
     - +32.2 (SS), +6.4 (FF)
     - none
     - 0
     - 69,988 top cells, 10,960 hold buffers; sign-off ``--only``: FAIL, hold -0.6 ps (FF,
       ``l2_wr_ready``), setup +5.0
   * - top_final8 (L2 inputs but the read valid held at -6 ps; no buffering on the global routes)
     - 4b0cb0c
     - final, extracted
     - +3.7 (an L2 input at 547 ps)
     - 0
     - +32.4 (SS), +9.2 (FF)
     - none
     - 0
     - 70,315 top cells, 11,285 hold buffers; sign-off ``--only``: setup +48.6, hold +3.7 (FF,
       ``l2_wr_ready``); ``make l2-margin`` +150.6
   * - eco_final5 (late change on top_final8)
     - 4b0cb0c
     - final, extracted
     - +6.8 (an L2 input at 513 ps)
     - 0
     - +32.4 (SS), +5.8 (FF)
     - none
     - 0
     - 2,462 of 70,315 top cells changed (3.50%); L2 paths +19.8 ps or more at 500 ps; sign-off
       ``--only``: setup +25.5, hold +1.9 (FF, ``l2_rdata_data[116]``)
   * - sign-off run ``slice`` (slice_final_2, RTL of 78be75e, ``--record``)
     - 78be75e
     - SIGNOFF PASS, 28 checks
     - +31.0
     - 0
     - +8.9 (SS), +2.6 (FF)
     - none
     - 0
     - 28,210 synthesized
   * - sign-off run ``top`` (top_final4, ``--record``; not ended in this round)
     - 78be75e
     - 24 checks passed, none failed; DRC, mutants, levels, goals and record still running
     - +15.6
     - 0
     - +27.2 (SS), +6.1 (FF)
     - none
     - not ended (62 of 561 windows run)
     - 35,666 synthesized
   * - sign-off run ``top`` (top_final5, ``--record``)
     - 1da8eb7
     - SIGNOFF FAIL: 28 checks passed, ir failed (VSS 2.751%)
     - +27.1
     - 0
     - +3.5 (FF)
     - none
     - 0 (561 windows)
     - 35,825 synthesized
   * - sign-off run ``top`` (top_final6, ``--record``)
     - 63f9efb
     - SIGNOFF PASS, 29 checks
     - +8.4
     - 0
     - +31.2 (SS), +8.5 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 35,833 synthesized
   * - sign-off run ``eco`` (eco_final3, stopped)
     - 39c0d07
     - SIGNOFF FAIL on slack (-1.1 at func SS, an L2 read-data input); 19 checks passed, stopped before DRC
     - -1.1
     -
     - +10.3 (FF, flow)
     - none
     - not run
     - 4,781 of 72,526 top cells changed
   * - sign-off run ``top`` (top_final7, ``--record``)
     - 6e266cb
     - SIGNOFF PASS, 29 checks
     - +8.0
     - 0
     - +30.2 (SS), +8.9 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 35,833 synthesized
   * - sign-off run ``eco`` (eco_final4, ``--record``)
     - 0c2733e
     - SIGNOFF PASS, 30 checks
     - +11.5
     - 0
     - +29.9 (SS), +10.1 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 2,568 of 70,482 top cells changed

   * - sign-off run ``slice`` (in ``make signoff`` of a clean checkout of 1b0c9cf, ``--record``)
     - 1b0c9cf
     - SIGNOFF PASS, 28 checks
     - +31.0
     - 0
     - +2.6 (FF)
     - none
     - passed
     - 28,210 synthesized
   * - sign-off run ``top`` (top_final8, in the same ``make signoff``, ``--record``)
     - 1b0c9cf
     - SIGNOFF PASS, 29 checks; ``make l2-margin`` PASS at +150.6
     - +48.6
     - 0
     - +3.7 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 35,825 synthesized
   * - sign-off run ``slice`` (release 1.0: ``make signoff`` on a clean checkout of dd3e191, ``--record``)
     - dd3e191
     - SIGNOFF PASS, 27 checks
     - +31.0
     - 0
     - +2.6 (FF)
     - none
     - passed
     - 28,210 synthesized
   * - sign-off run ``top`` (top_final8, in the same ``make signoff``, ``--record``)
     - dd3e191
     - SIGNOFF PASS, 28 checks; ``make l2-margin`` PASS at +150.6
     - +48.6
     - 0
     - +3.7 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 35,825 synthesized
   * - sign-off run ``eco`` (eco_final5, in the same ``make signoff``, ``--record``)
     - dd3e191
     - SIGNOFF PASS, 29 checks
     - +25.5
     - 0
     - +1.9 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 2,462 of 70,315 top cells changed
   * - slice_line_order_1 (RTL of 62a4f8a, density 0.62)
     - 62a4f8a
     - detailed routing, stopped
     - +15.7
     - 0
     -
     - 14% of the die over the estimate, up to 139% near (106, 83) um
     - 204 after five rounds, 109 after a second call
     - 27,955 synthesized
   * - slice_line_order_2 (density 0.60)
     - 62a4f8a
     - repair on the routed slice, stopped
     - +14.8
     - 0
     - -8.1 (FF) before repair
     - 7%, 46 tracks over 115%
     - 0 at routing; 5,423 after 1,905 hold buffers
     - 27,955 synthesized
   * - slice_line_order_3 (density 0.62, response place 36 um wide)
     - 62a4f8a
     - repair on the routed slice, stopped
     - +7.1
     - 0
     - -11.6 (FF) before repair
     - 2,241 gcell edges over, all with free tracks
     - 0 at routing; 4,706 after 1,976 hold buffers
     - 27,955 synthesized
   * - slice_line_order_4 (density 0.61; the slice of record)
     - 2f56f84
     - final, views
     - +5.5
     - 0
     - +6.9 (FF)
     - 2,127 gcell edges over, all with free tracks
     - 0
     - 27,955 synthesized
   * - top_line_order (on slice_line_order_4; the base of record)
     - 2f56f84
     - final
     - -2.3 (APB request to ``u_regs``, layout's timer)
     - -0.004
     - +10.0 (FF)
     - 37 gcell edges over, all with free tracks
     - 0
     - 35,863 synthesized
   * - eco_line_order (on top_line_order; the late change of record)
     - 34a283f
     - final
     - +18.8
     - 0
     - +7.4 (FF)
     -
     - 0
     - 3,058 of 69,441 top cells changed
   * - sign-off run ``slice`` (slice_line_order_4, ``--record``)
     - c25b368
     - SIGNOFF PASS, 28 checks
     - +33.6
     - 0
     - +2.2 (FF)
     - none
     - passed on 50 of 247 windows
     - 27,955 synthesized
   * - sign-off run ``top`` (top_line_order, ``--record``)
     - c25b368
     - SIGNOFF OPEN, 28 checks passed, ``goals`` open (sustained hit latency 34 cycles);
       ``make l2-margin`` PASS at +135.6
     - +35.0
     - 0
     - +8.4 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 35,855 synthesized
   * - sign-off run ``eco`` (eco_line_order, ``--record``)
     - c25b368
     - SIGNOFF OPEN, 29 checks passed, ``goals`` open (sustained hit latency 34 cycles)
     - +18.8
     - 0
     - +8.9 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 3,058 of 69,441 top cells changed
   * - top_owed (on slice_line_order_4; owed count from the due cycle, band room cleared)
     - 17a7903
     - final
     - -2.1 (L2 inputs, layout's timer)
     - -0.010
     - +8.8 (FF)
     -
     - 0
     - 35,729 synthesized
   * - eco_owed (on top_owed)
     - 17a7903
     - final, band check passed
     -
     -
     -
     -
     -
     - 4,211 of 74,011 top cells changed
   * - sign-off run ``slice_owed`` (slice_line_order_4, ``--record``)
     - 08d379c
     - SIGNOFF PASS, 28 checks; sustained hit latency 18 cycles
     - +33.6
     - 0
     - +2.2 (FF)
     - none
     - passed on 50 of 247 windows
     - 27,955 synthesized
   * - sign-off run ``top_owed`` (top_owed)
     - 08d379c
     - SIGNOFF FAIL: 27 checks passed, ``goals`` open (sustained hit latency 18 cycles),
       ``levels`` failed (no slice run had judged the slice's GDS)
     -
     -
     -
     -
     -
     - 35,729 synthesized
   * - top_gds (on slice_gds; GDS written without time stamps)
     - a6d4f01
     - final, band check passed
     - -2.1 (L2 read data inputs, layout's timer)
     - -0.010
     - +8.8 (FF)
     -
     - 0
     - 35,721 synthesized
   * - eco_gds (on top_gds)
     - a6d4f01
     - final, band check passed
     - +17.0
     - 0
     - +10.3 (FF)
     -
     - 0
     - 4,211 of 74,011 top cells changed
   * - sign-off run ``slice_gds`` (slice_gds, ``--record``)
     - a6d4f01
     - SIGNOFF PASS, 28 checks
     - +33.6
     - 0
     - +2.2 (FF)
     - none
     - passed on 50 of 247 windows
     - 27,955 synthesized
   * - sign-off run ``top_gds`` (top_gds, ``--record``)
     - a6d4f01
     - SIGNOFF OPEN, 28 checks passed (``levels`` among them), ``goals`` open (sustained hit
       latency 18 cycles); ``make l2-margin`` FAIL at +122.0
     - +0.8
     - 0
     - +8.5 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 35,721 synthesized
   * - sign-off run ``eco_gds`` (eco_gds, ``--record``)
     - a6d4f01
     - SIGNOFF OPEN, 29 checks passed (``frozen`` and ``levels`` among them), ``goals`` open
       (sustained hit latency 18 cycles)
     - +6.5
     - 0
     - +9.8 (FF)
     - none
     - passed on 561 of 2,805 windows
     - 4,211 of 74,011 top cells changed

The records of these runs, with the failing paths, the diagnosis and the fix that followed,
are in ``notes-flow.rst``, ``notes-closure.rst`` and ``notes-eco.rst``.
