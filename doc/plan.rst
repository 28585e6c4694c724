Wold-DTC design plan
====================

Wold-DTC is the depth and stencil cache of one GPU render back-end, built on ASAP7 for a core
clock of 1.1 GHz (909 ps). It has eight identical slices, each with 16 KB of SRAM, and caches 80 KB at the chosen 40
lines a slice. The top level,
``dtc``, is a vertical spine with the shared logic. The slice, ``dtc_slice``, is one hardened
partition that is placed eight times, in two columns of four on either side of the spine. The
ports, registers and the outcome of every access are specified in the *Wold-DTC interface*. This
plan gives the structure behind them and derives the sizes of the layout.

Operation
---------

The depth-test unit sends one quad beat a cycle on ``dt_req``. A 1x, 2x or 4x quad is one beat
and an 8x quad is two. The address generator turns the header into a tile number, picks the
slice, set and tag, takes the surface's format from the descriptors and works out the beat's row
and lane write enables. The request then travels up the spine to its slice, which looks up its
tag array and reads or writes its four SRAMs. A read returns one beat on ``dt_rsp`` for each
request beat. A write is posted.

A slice serves its requests in order and misses one line at a time. On a miss it writes the
victim back when it is dirty (eight beats on ``l2_wr``) and fills the line (one request on
``l2_rreq``, eight beats on ``l2_rdata``). The L2 port starts the fill only when no slice has an
eviction in flight, because tiles of different regions can share an L2 line. Both directions re-pack the line between the cache's order, which follows the
shading rate, and memory's order. Requests behind the miss wait in that slice's input queue while
the other slices go on.

Software writes up to eight surface descriptors over APB, sets ``CTRL.ENABLE`` and flushes the
cache before it moves a surface.

Data flow
---------

The spine carries one bus in each direction at every height. A trunk hands out a row's requests,
or takes in a row's responses, as it passes that row, and has a register about every 300 to
400 um. Each return and L2 write merge is a weighted round-robin, so every slice gets an equal
share of the trunk. Each merge register is a two-entry buffer with a registered ready, so no
ready signal crosses the spine within one cycle.

============== ========= ========= ==================================================
bus            direction wires     contents
============== ========= ========= ==================================================
request trunk  north     585       the 583-bit slice request and the slice number
return trunk   south     541       ``rsp_valid``, ``rsp_data``, ``rsp_tag``
L2 write       north     284       tile, data, last, valid and slice number
L2 read data   south     261       data, last, valid and id
control        both      about 30  credits, ``wake``, flush, row resets, scan
total                    1,700
============== ========= ========= ==================================================

The slice request holds the data and the fields that the address generator has worked out (op,
surface, samples, rate, format, tag, set, row, lane, lane write enables and the return tag), 70
bits of ``req_fields`` and 512 of ``req_data``. The slice starts its tag lookup straight from its
input register and recomputes nothing from the header.

The output channels ``dt_rsp`` and ``l2_wr`` are driven from a two-entry buffer, whose outputs
come through one 2:1 mux with a registered select, and ``l2_rreq`` from one register, because
only one read waits at the pins at a time. Each ready pin reaches only its buffer's pointer and
count flops, or that register's valid flop. Every input channel (``dt_req``,
``l2_rdata``) enters a two-entry skid buffer whose ready output comes straight from a register.

Pipeline and hit latency
------------------------

The rows are numbered 0 to 3 from the south. Row ``r`` holds slice ``2r`` in the west column and
slice ``2r + 1`` in the east column. The table gives the register that loads at each edge for a
read hit to row 3, counted from the edge that accepts ``dt_req``.

==== ===================================================================== ===================
edge register                                                              place
==== ===================================================================== ===================
0    input skid buffer                                                     south band
1    address generator: footprint, tile, slice, set, lanes, format, credit spine, south end
2    request trunk register at the middle, row registers of rows 0 and 1   spine
3    row registers of rows 2 and 3, with ``wake``                          spine, beside row
4    slice input queue                                                     slice
5    tag lookup, way select and replacement update                         slice
6    SRAM access                                                           slice
7    read data with lane and row select, slice output queue                slice
8    return trunk register beside row 3, merging row 3                     spine
9    return trunk register at the middle, merging row 2                    spine
10   output buffer, merging rows 1 and 0                                   south band
11   ``dt_rsp`` accepted with ``dt_rsp_ready`` at 1                        south edge
==== ===================================================================== ===================

A hit therefore takes 11 cycles from the farthest row, against the specification's limit of 13.
The two spare cycles are kept for wire stages that placement may show are needed. The nearer
rows skip registers on both trunks.

===== ================== ==================== ====================
row   row register loads output queue loads   response accepted
===== ================== ==================== ====================
3     edge 3             edge 7               edge 11
2     edge 3             edge 7               edge 10
0, 1  edge 2             edge 6               edge 9
===== ================== ==================== ====================

Rows 0 and 1 answer a cycle later than their trunks alone would need. Each of their slices
feeds a two-entry buffer beside it before the output merge at the south pins, because their
response pins reached the output buffer across about 300 um in one cycle at the first
placements.

Responses from different slices merge by round-robin, so in a sustained stream that mixes rows a
response of a lower row can meet one of an upper row and wait in a merge buffer. At one beat a
cycle in and out, a wait that builds up is not drained until the stream pauses. The testbench
measures a hit that meets no other response one slice at a time (``FIGURE hit_latency_cycles``,
11 cycles) and the slowest read of a sustained stream of read hits over all eight slices, with and
without a quarter writes (``FIGURE hit_latency_loaded_cycles`` in the ``sustained`` run). The
limit of 13 cycles applies to both. The sustained stream misses it (Interface, Quad requests,
gives its figures). Holding the responses of rows 0 to
2 back to row 3's 11 cycles would keep them from meeting, but it needs a delay stage of 540 bits
for each slice and cycle, and the top's cell ceiling leaves no room for them.

Credits and the input queue
---------------------------

The address generator holds a credit counter for each slice and issues a request only against a
credit. The slice pulses ``req_credit`` when an entry leaves its input queue. The credit wires
are single bits and cross the spine in one registered hop. A returned credit can be spent in the
cycle in which that register holds it, one cycle before the counter has counted it.

==== ===========================================================
edge step of the credit loop, rows 2 and 3
==== ===========================================================
1    request issued, counter decremented
2    request trunk register
3    row register
4    input queue written
5    entry leaves the queue, ``req_credit`` register set
6    credit register in the spine
7    next request issued against the same credit
==== ===========================================================

The loop is 6 cycles for rows 2 and 3 and 5 cycles for rows 0 and 1, whose requests skip the
trunk register. A hit stream to one slice keeps a loop's worth of the 8 credits in flight, and
the others are spare. Every stage that is added to the request or credit path lengthens the loop
by a cycle and takes a spare credit.

A slice's response queue carries a stream of reads at one beat a cycle with one entry in use.
Each cycle in which a return merge holds back one of the slice's responses keeps one more entry
in use, and the tag stage then loses an issue slot unless a write comes next. Every lost slot
keeps one more request in the input queue, and one more credit away from the counter, for as
long as the stream lasts. ``dt_req_ready`` falls once a stream has lost more slots than it has
spare credits.

From its first beat on, every request goes to the stream's slice, so the merges can hold the
stream back only with responses to requests issued before it. Responses that come back at their
own latency meet the stream's first responses only where a farther row answers later than the
stream's row. The row 3 response issued a cycle before the stream meets row 2's first response at
the middle merge. The row 2 and row 3 responses issued one and two cycles before meet the first
two responses of rows 0 and 1 at the output buffer. Row 3 answers last and meets none.

===== ====== ======= ======================= =====================================
row   loop   spare   held cycles, earlier    longest wait at the slice's pins,
                     responses on time       ``dt_rsp_ready`` at 1
===== ====== ======= ======================= =====================================
0, 1  5      3       2                       10 cycles
2     6      2       1                       9 cycles
3     6      2       0                       9 cycles
===== ====== ======= ======================= =====================================

The spare credits cover these holds with a cycle to spare, two for row 3, and that cycle covers
responses that come back late. Two responses that meet delay one of them, and while the output
buffer sends a beat in every cycle the delay passes on to every later response. Writes leave free
cycles in which such a backlog drains, but a stream of reads keeps it. A stream to one slice that
starts behind a backlog is held for as many cycles as the backlog has beats, and only the other
slices' credits bound that number. Neither the spare credits nor a larger input queue cover every
traffic, so the merges are built to leave as little backlog as they can.

Each return merge picks its grant a cycle ahead. It aims first at beats that are sure to be
there, beats that have waited a cycle and those that the stage above holds. Failing those it
aims at the slices whose read is due at its entry in the next cycle, counted as a hit from the
cycle in which the read left its row register (five cycles where the entry is the buffer beside
the slice, four where the slice feeds the merge itself). Failing those it aims at the slices
that are busy and still owe a response. A slice owes a response from the cycle in which its read
would be due as a hit until the merge takes it, so a read still in the pipeline draws no grant.
Counted from the read's issue instead, behind a backlog of reads at a merge, a 2:1 hit stream
between its two slices left one merge cycle in four idle (0.76 beats a cycle at the north and
middle merges, 0.83 at the south). A slice stays busy for a few cycles after its last response,
and a grant aimed at it then could leave the output a cycle without a beat.

No waiting response starves. A source that has waited a cycle is sure, and a merge grants it
before its pointer passes the source's slot again. With ``dt_rsp_ready`` at 1 the output buffer
picks in every cycle and reaches a source within the 7 other slots of its schedule, so a beat
waits at most 9 cycles at its entry. A row 0 or row 1 slice waits only while the buffer beside
it is full, until that buffer's first beat is taken. The trunk holds every second slot of the
output buffer, so the middle merge sends a beat, and picks again, at least every second cycle,
and it reaches a row 2 slice within the 3 other slots of its schedule. The row 3 merge sends at
least every fourth cycle and grants a waiting slice at its first or second grant.

The testbench's ``return_grants`` run checks the two steps below the sure beats, each with a
fill that the L2 model holds back. Slice 6 answers the seven hits queued behind its fill while
no read of row 3 is due. It is then the only slice of its merge that owes a response and takes
every grant, so the seven leave in seven cycles. A stream of hits to slice 4 runs while slice 5
owes the read of its held fill. Slice 4's hits are due and go first, so the stream keeps one
beat a cycle. Every other run passes with row 3's owed step or slice 4's due mark taken out.
The ``return_shares`` run checks the shares of the middle merge, which gives slices 4 and 5 one
slot each. Ten read hits to each queue while ``dt_rsp_ready`` is held low; once it rises, both
slices hold a response at the merge in every cycle, no read of theirs is due and row 3 is quiet,
so they must answer in turn, and neither may lead the other by more than one response until one
has answered all ten. Sign-off's bench is held to twelve runs, so its ``misses`` run ends with
the grant and share checks, its ``lines`` run ends with the row 1 stream of
``throughput_row1``, its ``protocol`` run ends with the cases of ``line_order`` and its
``format`` run with the streams of ``sustained``.

The testbench's runs were swept over seeds, and in the runs of the testbench of commit 330deed a
passive probe on the slice pins counted the issue slots lost. The ``workload`` run's stream to
slice 5 follows a stream over all slices in which a quarter of the beats are writes. The
``throughput_row0`` to ``throughput_row3`` runs send reads only: a round robin over all slices, a
fixed sequence of beats chosen to leave a backlog, and a stream to one slice of the row. The
sequence was also drawn at random.

.. list-table:: Runs with a stream to one slice
   :header-rows: 1
   :widths: 46 18 18 18

   * - run and seeds
     - commit bcd7adf, failing
     - this design, failing
     - this design, most issue slots lost
   * - ``workload`` of the testbench of commit 330deed, ``+verilator+seed`` 1 to 1,000
     - 17
     - 0
     - 2, in 2 seeds
   * - the same, seeds 1,001 to 5,000
     - 14 of 1,001 to 1,860
     - 0
     - 2, in 8 seeds
   * - ``workload``, ``+workload_seed`` 1 to 1,000
     - 19
     - 0
     - not counted
   * - ``throughput_row0`` to ``throughput_row3``, ``+workload_seed`` 1 to 200 each
     - 800
     - 0
     - not counted
   * - the same runs with 2,000 random sequences and slices
     - 1,084
     - 43
     - not counted

The 43 that still fail lose one cycle each, in rows 0, 1 and 2. The ``workload`` run with reads
only, a change of the testbench outside the repository, fails on every seed from 1 to 1,000, as
it does on commit bcd7adf, and on 999 of them with two more input queue entries and 10 credits.
Its stream over all slices leaves a backlog that no spare credit covers (its slowest read takes
up to 52 cycles).

Units
-----

The cell counts are estimates until the first synthesis of each level.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 18 64 18

   * - unit
     - function
     - cells
   * - ``dtc_slice_inq``
     - 8-entry input queue, credit return
     - 7,000
   * - ``dtc_tag``
     - 4-way tag array of ``LINES`` lines in flops, with the tag {surface, format, samples, rate,
       ``tile >> 3``}, valid, dirty and a 3-bit tree pseudo-LRU per set. Hit, way select,
       format-miss detect and replacement update take one cycle.
     - 6,000
   * - ``dtc_data``
     - tag-stage data register, four lanes of 128 bits with one SRAM each, read capture and
       row select
     - 3,500
   * - ``dtc_repack``
     - fill and eviction line buffers of 2,048 bits each, with the re-pack between cache and
       memory order
     - 7,500
   * - ``dtc_miss``
     - miss engine: victim, eviction, fill request, fill write, replay, flush walk
     - 1,500
   * - ``dtc_hazard``
     - count of the slice's evictions in flight, four at most, and its ``l2_wr_pending`` flag
     - 500
   * - ``dtc_slice_out``
     - three-entry response queue (see below)
     - 1,800
   * - ``dtc_slice_clock``
     - root clock gate and its enable
     - under 50
   * - total
     -
     - about 27,200

The response queue has three entries, not the two of the first plan. A read that is issued in
one cycle is pushed two edges later, and a pop that is seen through a register frees its entry
a cycle after that, so each entry serves one read in three cycles. With two entries the tag
stage had to look at ``rsp_ready`` in the same cycle, and that path missed the period by 129 ps
at the first placement. With three, ``rsp_ready`` reaches only the queue's pointer and count
flops, and ``rsp_valid`` comes straight from a register.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 64 18

   * - unit
     - function
     - cells
   * - ``dtc_dt_port``
     - input skid buffer
     - 1,500
   * - ``dtc_addr_gen``
     - footprint, tile, set, slice select, format lookup, credit counters
     - 2,000
   * - ``dtc_dist``
     - request trunk and row registers, ``wake``
     - 4,000
   * - ``dtc_ret``
     - return trunk registers, weighted merges, output buffer
     - 6,500
   * - ``dtc_l2_port``
     - 8:1 read request arbiter, write trunk with burst-locked merges, tile to line address,
       read data routed by id, ``l2_wr_done``, output buffers
     - 4,500
   * - ``dtc_regs``
     - eight surface descriptors, ``CTRL``, ``FLUSH``, ``STATUS``, in the core domain
     - 1,500
   * - ``dtc_apb``
     - APB3 slave on ``pclk`` and its side of the handshake to ``dtc_regs``
     - 400
   * - total
     -
     - 20,400

The plan carries about 22,000 cells for the top, against the specification's estimate of 18,000,
and 27,200 for a slice, against 25,000. The repeaters on the spine's trunks are added at placement and are
not in these counts. Where the first synthesis stays off these figures, the planned sizes below
are corrected from its counts.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the slice, unit by unit at every value of ``LINES`` that was tried, is
recorded in *Runs*, under the LINES trial. Only the tag array grows with ``LINES``, by about 290
cells for each 4 lines. Counted with every cell, as the sign-off counts logic cells, 40 lines
come nearest 25,000 (28,214 cells, against 29,927 at 64), so ``LINES`` is 40. That lowers the
hit rate but not the peak rate. Each slice then caches 40 lines of 256 bytes, 10 KB of its
16 KB of SRAM (words 0 to 159), and the block caches 80 KB. At 40 lines the slice still stays 13% over the specification's
estimate: the three-entry response queue, the two 2,048-bit line buffers and the eight-entry
input queue hold about 13,000 flops, and each flop with only an inverted output needs an
inverter where its true value is used. The planned size of a slice is therefore about 28,200
cells. The top comes to 28,003 cells at its first synthesis after the path fixes, against the
estimate of 18,000, because every trunk stage holds a two-entry buffer and the wide selects
carry copies of their pointers. The timing fixes after the first placements added a response buffer beside each slice of rows
0 and 1, reset copies and registered select copies, and brought the top to 34,717 cells (commit
15f29ed). Its planned size is therefore about 35,000 cells, just under the ceiling of 36,000
that the specification's limits set, so further fixes at the top must save cells where they
add them.

SRAMs, clock gates and synchronizers stand behind the wrappers ``dtc_sram``, ``dtc_icg`` and
``dtc_sync``.

Memories
--------

Each slice has four ``fakeram_256x128`` macros of the ASAP7 platform, 32 in the block. A macro
is 16.72 x 84 um, with all 267 signal pins on one long edge on M4, and its supply pins are M4
stripes across its width. It blocks M1 to M4 over its whole area.

A line is one tile of 64 values of 32 bits, stored as four rows of 512 bits. A row spreads over
the four SRAMs, one 128-bit lane in each, at the word address {set, way, row} (4, 2 and 2 bits).
At ``LINES`` = 64 the lines fill all 256 words. At 40 they use words 0 to 159.

The platform's simulation model of the macro ORs each write into the old word and reads X while
it is disabled, so an overwrite reads back wrong. The project uses its own model in
``sim/fakeram_256x128.sv``, in which a write replaces the word, a read returns the old word one
cycle later, and a disabled cycle keeps the last read data. The design samples read data only in
the cycle after a read, so it never depends on what the macro drives while disabled. The
macro's timing view is typical only, so the constraints derate its delays by 10% each way.

Footprint
---------

A tile is one cache line and one L2 line. Its size in pixels depends on the sample count alone,
so one region of memory is one tile at every shading rate, and every rate of one region falls in
the same set. The rate decides only the order of the quads inside the tile.

======= ============== ============= ============ ================
samples tile (pixels)  tile (quads)  beats a quad lanes of a beat
======= ============== ============= ============ ================
1x      8 x 8          4 x 4         1            one
2x      8 x 4          4 x 2         1            two
4x      4 x 4          2 x 2         1            four
8x      4 x 2          2 x 1         2            four
======= ============== ============= ============ ================

The quad number at each rate, the cache and memory orders and the conversion between them are
given in the *Wold-DTC interface*, section Tiles, footprint and slices.

Slice, set and tag
------------------

The tile number is ``tile = {ty[11:0], tx[10:0]}``. The slice is ``tile[2:0]``, the set is
``(tile >> 3) mod S`` with ``S = LINES / 4`` sets, and the tag keeps ``tile >> 3`` whole. The
slice bits and the set index come from disjoint parts of the tile number, so the tiles of slice
``k`` are ``8m + k`` for m = 0, 1, 2 and so on, and their sets ``m mod S`` run through every
set. Because the tag holds all of ``tile >> 3``, a modulus that is not a power of two aliases no
two tiles.

======= ===== =============================== ===================================
LINES   S     tiles of slice k, m = 0 to S-1  sets reached
======= ===== =============================== ===================================
40      10    k, k + 8, ... k + 72            0 to 9, 40 lines
48      12    k, k + 8, ... k + 88            0 to 11, 48 lines
64      16    k, k + 8, ... k + 120           0 to 15, 64 lines (``tile[6:3]``)
======= ===== =============================== ===================================

The reference model checks this rule at every legal ``LINES`` (40 to 64 in steps of 4).

Note that ``tile >> 3`` is ``ty * 256 + tx[10:3]``. At ``LINES`` = 64 the set is ``tx[6:3]``
alone, so the tiles of one tile column share a set in their slice. A block of 8 x 8 tiles
(64 x 64 pixels at 1x) puts eight tiles into one 4-way set of each slice and uses 4 of its 64
lines. At 40 and 48 the row enters the set through ``256 mod S`` (6 and 4), so the same block
reaches 5 and 3 sets. This lowers the hit rate on compact screen areas but not the peak rate.

Floorplan
---------

Slice
~~~~~

The slice outline is 120 x 180 um (1:1.5), with its long edge on the spine. It is set from a
utilization of 53% of cells and macros. The cell area is an estimate until the first synthesis
(about 13,000 scan flops, which are mostly the input queue, the two line buffers and the tag
array, and about 14,000 other cells).

===================================== ===================================
item                                  area (um2)
===================================== ===================================
SRAMs, 4 x 16.72 x 84                 5,618
scan flops, 13,000 x 0.36             4,700 (estimate)
other cells, 14,000 x 0.08            1,100 (estimate)
cells and macros                      11,418
outline at 53%, 11,418 / 0.53         21,543
outline, 120 x 180                    21,600 (52.9%)
===================================== ===================================

The slice is drawn for the west column, with the spine to its east, and the east column is
placed mirrored (MY) so that its pins also face the spine. The four SRAMs stand side by side,
flush with the south edge and against the far edge. Each is placed MY so that its pin edge faces
the spine, and each has a 12 um channel of its own in front of its pins, open to the north. The
row takes 4 x (16.72 + 12) = 114.9 um of the 120 um width, and the remaining 5.1 um lies along
the spine edge. A channel mouth gives (12 / 0.036 + 12 / 0.048) x 0.75 = 437 usable vertical
tracks on M3 and M5 for the 267 pins of its SRAM and their hold buffers. The lane logic sits
above the SRAMs, the tag array and control in the north part, and the input queue and output
registers along the spine edge.

The 1,731 slice pins are on the spine edge, grouped by interface, on M2 and M4.

====== ============================= ========
layer  tracks on the 180 um edge     share
====== ============================= ========
M2     180 / 0.270 x 7 = 4,666
M4     180 / 0.048 = 3,750
both   8,416                         21%
====== ============================= ========

The pins therefore fit on every second track, and would still fit on the 96 um above the SRAM
row alone (4,489 tracks, 39%). The slice routes signals on M1 to M5. Its grid has M1 and M2
rails and M5 straps, which are also its supply pins. M5 passes over the SRAMs and meets their M4
supply stripes.

Top
~~~

============== ====================================== ============ ================================== ===========
direction      parts, first estimate                  size (um)    parts as built                     size (um)
============== ====================================== ============ ================================== ===========
width          120 + 80 (spine) + 120                 320          0.54 + 123.984 + 80 + 123.984      329.048
                                                                   + 0.54
height         40 + 4 x 180 + 3 x 6 + 40              818          41.04 + 4 x 185.76 + 3 x 6.48      844.56
                                                                   + 41.04
============== ====================================== ============ ================================== ===========

The die as built is 329.048 x 844.56 um (0.278 mm2). Its width takes the slices of the RTL
freeze and the core margin of 0.54 um on each side, and its height the two bands of 41.04 um.
The 6 um channels between slices meet the limit of 10 um. The south band (40 um) holds the
depth-test port's skid and output buffers, the APB slave, the synchronizers and the clock entry.
The north band (40 um) holds the L2 port's buffers next to its pins, above the spine. The spine
holds the address generator at its south end, the trunk registers, the row registers beside each
row and the credit registers.

The spine's width is set by its wires. At any height it carries about 1,700 vertical wires.

====== ============ ==================== ===============================
layer  pitch (um)   tracks in 80 um      usable at an adjustment of 0.25
====== ============ ==================== ===============================
M3     0.036        2,222                1,667
M5     0.048        1,667                1,250
M7     0.064        1,250                937
all                 5,139                3,854
====== ============ ==================== ===============================

The trunks take 44% of the usable tracks, and the rest serves the spine's own cells and straps.
The top's estimated 22,000 cells, at about 0.21 um2 each, take under 6% of the spine and bands.

The top routes signals on M1 to M7, over the slices on M6 and M7 only. Its pins are on M5 and M7.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 18 34 10 28 10

   * - edge
     - ports
     - pins
     - tracks (M5 + M7)
     - share
   * - south, 329 um
     - ``dt_``, ``apb_``, clocks, resets, scan
     - 1,241
     - 6,855 + 5,141 = 11,996
     - 10%
   * - north, 80 um
     - ``l2_`` in the base
     - 590
     - 1,667 + 1,250 = 2,917
     - 20%
   * - north, 107.5 um
     - ``l2_`` after the late change
     - 590
     - 2,238 + 1,679 = 3,917
     - 15%

Clocks
------

``clk`` enters at the south edge beside the spine. The tree builder grows its tree from that pin
up the spine, with branches east and west to the slices' ``clk`` pins and to the spine's
registers. Each slice's ``clk`` pin is a sink that must be reached earlier by the slice's own
insertion delay, which its routed timing views give (about 320 ps at the slow corner), so that
slice and spine registers see the same mean arrival. The top's clock report gives both
arrivals at each corner. Every spine register
group of 32 bits or more has a clock gate. ``pclk`` serves only the APB slave and its side of the
crossing, in the south band.

The slice's root clock gate sits at its ``clk`` pin and is opened by any of:

* ``wake``, which rises with the request in the row register and opens the gate for the edge at
  which the input queue loads it
* ``flush_req``, a level that the top holds until the slice answers with ``flush_done``, so that
  a flush reaches a stopped slice
* busy, which covers the input queue, the pipeline, the output queue, the miss engine, the flush
  walk and any eviction in flight, so that no fill beat or ``l2_wr_done`` reaches a stopped
  slice and ``l2_wr_pending`` falls before the gate closes
* the slice's reset
* ``scan_en``

``wake``, ``flush_req`` and the reset enter the enable straight from the pins, because only they
can open a closed gate. The ``wake`` path is the only slice input that is not registered inside
the slice. The gate sits ahead of the slice's tree, so that path loses the slice's insertion
delay.

Every clock gate below the root, in the slices and in the spine, is enabled by its register's
load condition (valid and room), never by a valid bit alone. A held register then keeps its
value and an empty one can load.

With no requests every root gate is closed, and the spine's registers are gated. What remains is
leakage, the top's clock trunk and the few ungated flops. This keeps idle standard-cell power
under the specification's 15% of full load.

Resets
------

Every reset is synchronous, because the ASAP7 scan flops have no asynchronous reset.
``rst_n`` and ``presetn`` each enter a two-flop synchronizer in their own domain. The core reset
reaches each row through one register in the spine and is retimed once more inside the slice. The
depth-test and L2 partners are reset by the same ``rst_n``.

The surface descriptors exist once, in the core domain. An APB access reaches them through a
four-phase request and acknowledge. The core side acts on the rising edge of the synchronized
request, and the address and data register has no reset and holds still while the request is
high. A reset on either side can end a transfer but never starts one, so an access takes effect
once or not at all. The APB slave answers ``apb_pslverr`` during a core reset from a synchronized
copy of the core's reset state. The crossings are the request, the acknowledge and that reset
state, each through ``dtc_sync``.

What a reset of one domain alone does, and when each port accepts again, is given in the
*Wold-DTC interface*, section Resets.

Scan
----

In shift mode ``scan_en`` is 1, both clocks run at 10 ns and every clock gate is open. Each
slice has 16 chains, and each chain ends in a lockup latch. Top chain ``i`` (0 to 15) runs
through the spine's own ``clk`` flops and then through chain ``i`` of slices 0 to 7, in the
order in which they stand along the spine. Chain 16 holds the ``pclk`` flops only. No chain mixes
clock domains, and no chain ends on the first stage of a synchronizer.

With about 13,000 flops a slice, a slice chain holds about 810 flops and a top chain about 7,000,
so one load takes about 70 us at 10 ns (estimate).

Power grid and IR drop
----------------------

The drops of the two levels add, so the specification's 3% is shared out. The limits are
percentages of the supply at the typical corner (0.70 V).

======= ====== =========
level   share  at 0.70 V
======= ====== =========
slice   0.5%   3.5 mV
top     2.5%   17.5 mV
total   3.0%   21 mV
======= ====== =========

The slice is fed over its M5 straps. The top's grid has straps on M6 to M9, and M8 and M9 carry
power only. The top is fed at flip-chip bumps at a 50 um pitch for each rail. Each bump is a
16 um pad on the M9 straps, and the points under the pad are given to sign-off as sources. Each
SRAM is taken at 6 mW. The grid of each level is checked with the router's drop analysis at the
floorplan, before the outline freezes.

============================ ===================================== ====================
item                         arithmetic                            estimate
============================ ===================================== ====================
SRAM row of a slice          24 mW over 114.9 x 84 um              2.5 W/mm2, near 3
                                                                   with its lane logic
block at full load           about 0.5 W over 0.278 mm2            1.8 W/mm2
SRAMs in all                 32 x 6 mW                             192 mW
bumps for each rail          6 x 16 on 329 x 845 um                96
current for each bump        0.5 W / 0.70 V / 96                   7.4 mA
============================ ===================================== ====================

Slice port budgets
------------------

The top relies on the slice's port budgets, which the slice's constraints set. Every slice port
meets a spine register beside its row, and its budget counts from the mean clock arrival at the
registers.

======================================== ========
part of a port path outside the slice    ps
======================================== ========
clock to output of the spine register    50
repeated wire from the spine to the pin  120
skew between the two trees               50
spare                                    50
outside, 30% of 909                      273
inside the slice, from pin to register   636
======================================== ========

Every slice input and output, scan included, has 273 ps outside for setup and 0 ps for hold.
Shift keeps the same split, 3 ns of its 10 ns period. The ``wake`` path has the same budget but ends at the root gate ahead of the tree, so inside the
slice it has 636 ps less the slice's insertion delay. The top's flat timing checks every path
across the boundary.

Late change
-----------

After closure the GPU floorplan moves the L2 crossbar stop east. The ``l2_`` pins move from above
the spine to the east third of the north edge, and the L2 budget tightens from 45% (409 ps) to
55% (500 ps). The base revision is built so that this change is an ECO on its routed database
that touches only the top and leaves the slices and the clock tree as they are.

=============================================================================== =========================
item                                                                            value
=============================================================================== =========================
budget move, (55% - 45%) x 909 ps                                               91 ps
wire from the spine's center (x = 164.5 um) to the east third's (x = 274.2 um)  about 110 um
delay of that wire, repeated (estimate)                                         about 40 ps
setup slack kept on every L2 port path in the base, 91 + 40                     at least 130 ps
east third of the north band, kept free of logic, from 2/3 of 329.048 um        x = 219.365 to 329.048 um
``l2_`` pins, 1 um inside the third and 1.052 um inside the die's east edge     x = 220.365 to 327.996 um
cells the ECO may add or move                                                   10% of the top
=============================================================================== =========================

The ``l2_`` pins keep 1 um from the third's west edge, because the legalizer can set the first
port buffers a few sites west of their pins. In the east, each port buffer is dropped with its
west edge on its pin, so the last pin stays the widest new port buffer short of the end caps
that close the north rows at x = 328.374 um. The end caps stand 0.674 um inside the die's edge:
the core margin of 0.54 um, 0.026 um of row left over after the last whole site and the cap's
own 0.108 um. The widest port buffer of the late change is a ``BUFx4`` in LVT (0.378 um), so the
span ends 1.052 um inside the die's edge (``build/dtc_eco/l2_pins.txt`` of the late change of
this release). The pin script derives both ends from the base's DEF and LEF on every run.

The 10% is counted against the base's top-level standard cells, without taps, fill, decaps and
the eight slices. Every such cell that the ECO adds, removes, resizes or moves counts once, and
the ECO's stage fails when the sum is over 10% of that count.

The L2 port's buffers sit next to its pins, so the ECO moves the pins, re-places those buffers
in the free east third and re-buffers the nets. The port keeps its latency and protocol, and any
new flop joins an existing clock leaf and scan chain.

Targets measured by the project
-------------------------------

The sign-off command measures slack, port budgets, IR drop, power and area. The project's own
scripts and the testbench measure the rest. No target has been measured yet.

=============================== =============== ===========================================
target                          limit           measured by
=============================== =============== ===========================================
hit latency                     13 cycles       testbench, ``FIGURE hit_latency_cycles`` and
                                                ``hit_latency_loaded_cycles``
sustained hits                  1 beat a cycle  testbench, ``FIGURE hit_beats_per_cycle``,
                                                ``owed_hits_beats_per_cycle`` and
                                                ``due_hits_beats_per_cycle``
slice utilization               53%             floorplan check
channels between slices         10 um           floorplan check
SLVT share                      32% of cells    netlist count
idle standard-cell power        15% of full     power of the ``idle`` and ``workload`` runs
scan shift                      every chain     scan shift simulation
reset state                     no unknown      four-state simulation after reset
                                control output
flat timing                     every path      flat timing of both levels
clock skew and insertion delay  balanced        clock tree report of both levels
=============================== =============== ===========================================

RTL freeze
----------

The RTL is frozen at commit bcd7adf. From there on an RTL change needs a reason from a report,
a review or a failing test, and its commit names that reason. The outlines that 53% slice
utilization gives on the frozen RTL are:

=============================== ==================================================
item                            value
=============================== ==================================================
slice outline                   123.984 x 185.76 um (core 22,698 um2)
slice cells and SRAMs           6,293.2 + 5,617.9 = 11,911.1 um2 after the scan
                                swap, 52.5% of the core
die outline                     2 x 123.984 + 80 + 1.08 = 329.048 um wide,
                                82.08 + 4 x 185.76 + 3 x 6.48 = 844.56 um high
channels between slices         6.48 um
=============================== ==================================================

The slice's RTL has not changed since its outline was derived (LINES = 40), and the spine's
changes since then moved no port of the slice.

Protocol models
---------------

The fill and eviction order on the L2 port and the slice's miss and replay were model-checked in
Murphi before the RTL of the miss path was written. *Wold-DTC protocol models* gives the two
models, their sizes, what they leave out, what they found and the decisions that the RTL
follows; each of its counterexamples is a testbench case.
