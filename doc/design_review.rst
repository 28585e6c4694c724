Wold-DTC design review
======================

The plan was reviewed once before any design work, against the specification, by reviewers who
had no part in it. They worked concrete cases through it by reading and arithmetic: area and pin
counts against the floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. They reported only faults that they could show with a
failing case. The plan was fixed for each finding, and no target was eased. Later work that
changes the architecture gets the same review.

Findings
--------

A finding is closed when the test or run in its row passes. Testbench runs are named by their
``+test`` argument, and layout runs by their section in the run records (``runs/notes-flow.rst``).
The testbench statuses come from the whole sign-off runs ``slice_1`` (the slice of commit
28f899e) and ``top`` (commit 330deed), whose bench passes 16 of 16 on the RTL, and from
``make bench`` on the frozen RTL. The congestion maps in ``runs/`` are drawn by
``flow/congestion_map.py`` from each level's global route.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 25 28 10

   * - #
     - failing case
     - severity
     - fix taken into the plan
     - covered by
     - status
   * - 1
     - Between draws every slice is idle and its root gate closed. A flush request is then never
       sampled, the walk never starts and dirty lines never reach L2.
     - high
     - ``flush_req`` is a level held until ``flush_done``, and it opens the root gate.
     - ``flush``: dirty lines in every slice, 1,200 idle cycles, then a flush that the L2 model
       checks line by line
     - passes
   * - 2
     - The request bus carried neither the format nor the worked-out tile fields. A surface
       re-described with another format hits lines of the old one, and the slice has to redo
       the footprint ahead of its one-cycle tag path.
     - high
     - The address generator sends op, surface, samples, rate, format, tag, set, row, lane, lane
       write enables and the return tag with the data, about 580 bits.
     - ``format``, and placed timing of the tag stage in the slice's placement records
     - ``format`` passes; the slice places at -16 ps, with the tag stage met
   * - 3
     - With set = tile mod 12 and slice = ``tile[2:0]`` at ``LINES`` = 48, slice k reaches only
       sets k, k + 4 and k + 8, 12 of its 48 lines. At 64, runs of 16 adjacent tiles fall into
       one blocking slice.
     - medium
     - slice = ``tile[2:0]``, set = ``(tile >> 3) mod (LINES / 4)``, and the tag keeps
       ``tile >> 3`` whole.
     - mapping check of the reference model's self-test at every legal ``LINES``, which rejects
       the old rule (``tests/cases/set_from_low_tile_bits.py``), and ``lines``
     - both pass
   * - 4
     - The output register holds beat A while ``dt_rsp_ready`` is 0, and beat B arrives. A gate
       opened by the incoming valid overwrites A, and one opened by the register's own valid
       never loads an empty register.
     - high
     - Every gate below a root is enabled by its register's load condition (valid and room).
     - ``stalls``: random readies on ``dt_rsp`` and L2, held low for long stretches, every
       response checked against the model
     - passes
   * - 5
     - The platform's SRAM model ORs a write into the old word and reads X while disabled, so an
       overwrite reads back wrong.
     - low
     - The project writes its own simulation model of ``fakeram_256x128``.
     - ``misses`` (overwrites of the same samples with new values) on RTL, and on both netlists
       in sign-off's netlist simulation
     - passes on RTL and on both netlists of each level (sign-off runs ``slice_1`` and ``top``)
   * - 6
     - With the 4:1 return selection in the south band, the spine carried about 4,700 wires
       between rows 1 and 2 against about 2,900 usable tracks in 60 um.
     - high
     - One trunk each way that takes in or hands out each row's traffic as it passes, about
       1,700 wires at every height, and a spine about 80 um wide.
     - global route of the top with no overflow and its congestion map
     - closed: no overflow, one gcell edge over the adjusted capacity, map
       ``runs/top_grt_congestion.png`` (``build/dtc2``, commit 330deed)
   * - 7
     - Two facing SRAMs put 534 wires through one shared 12 um channel, more than its usable M3
       and M5 tracks, before the hold buffers that these pins need.
     - high
     - Each SRAM has its pins toward the spine and a 12 um channel of its own
       (4 x 28.72 = 114.9 um).
     - global route of the slice with no overflow at the channel mouths and its congestion map
       (record "Slice: clock tree and routes")
     - closed: no overflow, map ``runs/slice_grt_congestion.png``
   * - 8
     - At about 2 W/mm2, bumps at a 50 um pitch with one source point each predicted about 3.4%
       drop in the top against its share of 2.0%. The SRAM rows reach about 3 W/mm2.
     - medium
     - The drop is split 0.5% to the slice and 2.5% to the top, and each bump is a 16 um pad of
       source points on the M9 straps.
     - drop analysis at the floorplan of both levels, then sign-off's drop check at each level
     - open: slice 0.32% (run ``slice_1``); top VDD within, VSS 2.52% against 2.5% (run
       ``top``, 300 mW from the workload, less than the plan's 0.5 W at full load)
   * - 9
     - Two-entry buffers at two spine stages for each of four rows made 8,640 return flops, and
       the top came to about 29,000 cells against 18,000. The slice's input queue and tag-stage
       register were undercounted.
     - medium
     - The return trunk has one buffer at each merge. The units were recounted to about 22,000
       cells at the top, and the first synthesis settles the planned sizes.
     - cell count of each unit at the first synthesis (record "LINES trial")
     - closed: counts recorded, planned sizes corrected in the plan
   * - 10
     - With a toggle handshake, an APB reset after a finished descriptor write clears the
       request toggle and the data register. The core sees the toggles differ and writes
       descriptor 0 with base 0. A core reset alone does the mirror case.
     - high
     - The descriptors exist once, in the core domain, behind a four-phase handshake that acts
       on the rising edge of the synchronized request, with a data register that has no reset.
       An access takes effect once or not at all.
     - ``apb_reset`` and ``core_reset``, each reset asserted alone at several points of a
       descriptor write
     - both pass
   * - 11
     - With a register at every L2 pin, ``l2_wr_ready`` reaches the sender a cycle late, so a
       beat is sent twice, or lost when ready falls.
     - high
     - ``dt_rsp`` and ``l2_wr`` are driven from a two-entry buffer and ``l2_rreq`` from one
       register, since only one read waits at the pins at a time. Each ready pin reaches only
       that buffer's pointer and count flops or that register's valid flop.
     - ``stalls``, whose L2 model checks exactly 8 beats and one ``last`` a burst under random
       ready, and at least 130 ps of setup slack on the L2 port paths of the routed top
     - ``stalls`` passes. Open: the routed top (``build/dtc2``) keeps 46.4 to 124.1 ps on the
       L2 inputs and 136.0 to 287.1 ps on the outputs at SS
   * - 12
     - An APB reset cleared the APB side's copy of a descriptor while the core kept base B. A
       core reset then sent the cleared copy again, and surface 2 filled from and evicted to
       line 0 without any APB write.
     - high
     - A single copy in the core domain. An APB reset touches only the APB slave and its side
       of the handshake, and a core reset disables every descriptor until software writes it
       again.
     - ``apb_reset`` (traffic goes on with the same descriptors, read back over APB) and
       ``core_reset`` (no request is taken until the descriptors are written again), each
       with an access in the first cycle after the reset ends
     - both pass
   * - 13
     - The credit loop is 7 cycles against 8 queue entries. The two spare stages on the request
       path make it 9 cycles, and one slice runs at 0.89 beats a cycle.
     - medium
     - The input queue holds at least the credit loop plus one entry and grows by one for each
       added stage.
     - ``workload``, whose ``hit_beats_per_cycle`` on a hit stream to one slice must be 1.0
     - passes, 1.000 beats a cycle

Second review
-------------

A second reading of the plan against the specification raised six cases. Each became a sequence
in one of the testbench's runs, and each sequence was seen to fail on a copy of the RTL with one
line broken. All six held on the design as it stood (``make bench`` at commits 5eb4774 and
ddaea32, every run from random register values), so no RTL was changed for them. Where the
specification was silent, the rule now stands in the interface and in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 3 34 33 20 10

   * - #
     - case
     - rule and where it is kept
     - covered by
     - status
   * - 1
     - A write taken behind a slice whose queue is full waits in the spine while a flush starts.
       If the other slices walk first, the write dirties a line after its slice's walk, and it
       reaches L2 only later, at the surface's new base.
     - The flush first drains every beat that the port took, and only then raises ``flush_req``.
     - ``flush``, sequence ``flush_behind_full_queue``
     - already handled
   * - 2
     - A flush that only writes back leaves clean lines valid, so a surface moved to a new base
       hits its old data. ``DONE`` could also rise before the last write beat is accepted.
     - The walk invalidates every line, and a slice answers only after every write-back's
       ``l2_wr_done``.
     - ``flush``, sequences ``flush_invalidates`` and ``flush_done_after_last_beat``
     - already handled
   * - 3
     - If a tile's size in pixels followed the rate, one pixel would lie in different tiles and
       slices at two rates, and a read at one rate would miss a dirty line of the other.
     - A tile's size depends on the sample count alone, the rate orders the quads inside it, and
       the conversion moves whole quads.
     - ``format``, sequence ``rate_shared_region``, and the model's self-test
     - already handled
   * - 4
     - A register with a reset value behind a gate that its reset does not open keeps its value
       through a core reset, such as a descriptor's enable or a tag's valid bit.
     - Only data registers without a reset sit behind load-enabled gates. The slice's root gate
       and the descriptor base gates open on reset.
     - ``core_reset``, power-on and ``reset_after_traffic`` sequences from random register
       values, and the four-state reset check of the netlists
     - already handled
   * - 5
     - A core reset shorter than a ``pclk`` period, in the middle of an APB write, could repeat
       the write after the reset or leave ``apb_pready`` low for ever.
     - The core side ignores a request that was high through its reset and refuses accesses
       until the request has been low for 64 cycles. An access open at a core reset ends within
       10 ``pclk`` cycles, and no write takes effect after the reset that it met.
     - ``core_reset``, sequence ``short_reset_in_apb_access`` (220 resets of 1 to 10 cycles at
       11 phases)
     - already handled
   * - 6
     - The outcome of a request to a disabled surface was open, and a request in the first
       cycle after a core reset always meets one.
     - The port takes nothing until ``CTRL.ENABLE`` is written. A quad to a disabled surface is
       served with the descriptor as it stands and sets ``ERR_SURFACE``.
     - ``registers``, sequence ``disabled_surface_served``, and ``core_reset``, sequence
       ``request_at_reset_end``
     - already handled

Third review: the return merges and the credit loop
---------------------------------------------------

The cure of the throughput miss after a change of slice changes the return path and the credit
loop, so it was reviewed by readers with no part in it, from the plan before and after and the
changed RTL, by hand and on a cycle model of the return path that copies the three merge modules
(kept outside the repository). Two cures were read. The first, a two-entry buffer beside each row
2 slice, was dropped on the review's faults below and on the testbench's per-row runs, three of
which it failed. The second, counts of owed reads and due hits that aim the merges' grants, and a
credit that can be spent a cycle early, is the design. No fault could be shown in it; its
weaknesses are listed with their cases.

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - case
     - severity
     - finding
     - fix or reason for none
   * - Row 2 buffers: a request to slice 7, then a stream to slice 6
     - fault
     - Row 3 is held a cycle with earlier responses on time, where the table gave none; with
       slices 6, 7, 7 ahead it is held two, one over its spare credit.
     - Cure dropped.
   * - Row 2 buffers: slices 6 and 7, then a stream to slice 4
     - fault
     - Row 3's merge makes its beats late, and they meet row 2's first beat at the middle merge,
       which the text said could not happen.
     - Cure dropped.
   * - Row 2 buffers: the top's size
     - fault
     - The buffers add about 3,100 cells; the top synthesized to 38,769 cells against its
       ceiling of 36,000.
     - Cure dropped.
   * - Row 2 buffers: the latency table
     - fault
     - Row 2 would answer at edge 11, and the plan's latency section still said 10.
     - Cure dropped.
   * - Owed reads: 3 reads to any slices, then a stream to one slice (all 512 prefixes)
     - holds
     - Rows 0 and 1 lose at most 2 issue slots, row 3 none, and ``dt_req_ready`` never falls,
       as the plan's table gives.
     - None needed.
   * - Owed reads: reads to slices 6, 5, 6, then a stream to slice 4
     - weakness
     - The 6 and 5 reads meet at the middle merge, and row 2 loses 2 slots, all its spare
       credits. Random prefixes of 5 to 16 reads stalled ``dt_req`` in 4 of 1,500 model runs to
       slice 0 and 1 of 1,500 to slice 4.
     - The plan states that a backlog can use up the spare credits; no cure within the change.
   * - Owed reads: both spare wire stages on the request path
     - weakness
     - Each stage takes a spare credit, and two leave rows 2 and 3 with none.
     - Open: placement added no stage; a stage would need an input queue entry and a credit.
   * - Owed reads: a read five cycles from its merge
     - weakness
     - The hint aims a grant at a slice whose read has just left its row register, and a beat
       that is already waiting goes a cycle later (413 such grants in 200 model runs, 673 with
       the old hints).
     - Fixed: a slice owes a response from its due cycle, not from the read's issue, and the
       testbench's ``backlog_split`` run checks a 2:1 stream behind a backlog at each merge.
   * - Owed reads: the hint gated by ``busy``
     - weakness
     - A beat that waits beside an idle row 0 or row 1 slice gets no hint in its first cycle
       (model, assuming ``busy`` stays up 2 cycles after the slice empties).
     - Open: the owed count alone is exact.
   * - Owed reads: a response's wait at the slice's pins
     - holds
     - Longest 9 cycles with arbitrary hints, 7 with the design's own; 8 by hand at the output
       and middle merges; all within the plan's bound of 10, which the testbench asserts.
     - None needed.
   * - Owed reads: counter width, reset and the credit bypass
     - holds
     - A slice can owe at most 14 reads (4 bits); counters and merges share the top's reset; a
       credit returned and taken in one cycle leaves the counter where it was.
     - The counter bound against the slice's RTL and the counter update were not read by the
       review; the testbench's runs pass with them.

The testbench's sixteen runs pass on the design in Verilator (``make bench`` on the RTL and
testbench of commit 78be75e), the four per-row throughput runs among them, and passed in the
four-state simulator on the same RTL with the wait bound at 7 cycles.
