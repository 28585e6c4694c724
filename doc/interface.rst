Wold-DTC interface
==================

Wold-DTC is the depth and stencil cache of one GPU render back-end. It takes quads from the
depth-test unit, answers reads from eight slices, and fills and evicts lines through a
256-bit L2 port. Surface descriptors are written over APB. This document gives what you see at
the ports and registers of both levels, enough to build a testbench or a model from.

All signals are active high unless their name ends in ``_n``. Every channel with ``valid`` and
``ready`` transfers on a rising edge of its clock where both are 1. A sender keeps ``valid`` and
its payload unchanged until the transfer, and ``valid`` never depends on ``ready`` in the same
cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, taken synchronously after a two-flop synchronizer
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``dt_req_valid``, ``dt_req_ready``
     - in, out
     - 1, 1
     - request beat handshake; ``ready`` comes straight from a register
   * - ``dt_req_header``
     - in
     - 64
     - quad header, see below
   * - ``dt_req_data``
     - in
     - 512
     - sample data of one beat
   * - ``dt_req_last``
     - in
     - 1
     - 1 on the last beat of a quad
   * - ``dt_rsp_valid``, ``dt_rsp_ready``
     - out, in
     - 1, 1
     - read response handshake
   * - ``dt_rsp_data``
     - out
     - 512
     - read data of one beat
   * - ``dt_rsp_tag``
     - out
     - 28
     - {last, surface, y, x} of the request beat
   * - ``l2_rreq_valid``, ``l2_rreq_ready``
     - out, in
     - 1, 1
     - L2 read request handshake
   * - ``l2_rreq_addr``
     - out
     - 32
     - line address (one line is 256 bytes)
   * - ``l2_rreq_id``
     - out
     - 3
     - number of the requesting slice
   * - ``l2_rdata_valid``, ``l2_rdata_ready``
     - in, out
     - 1, 1
     - L2 read data handshake
   * - ``l2_rdata_data``
     - in
     - 256
     - one beat of line data
   * - ``l2_rdata_id``
     - in
     - 3
     - slice number of the request that this burst answers
   * - ``l2_rdata_last``
     - in
     - 1
     - 1 on the eighth beat of a burst
   * - ``l2_wr_valid``, ``l2_wr_ready``
     - out, in
     - 1, 1
     - L2 write handshake
   * - ``l2_wr_addr``
     - out
     - 32
     - line address, the same on all eight beats of a burst
   * - ``l2_wr_data``
     - out
     - 256
     - one beat of line data
   * - ``l2_wr_last``
     - out
     - 1
     - 1 on the eighth beat of a burst
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - wait states and error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - scan chains; chains 0 to 15 on ``clk``, chain 16 on ``pclk``

The L2 partner and the depth-test unit are reset by the same ``rst_n`` as the core. Hold
``rst_n`` low for at least 8 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with the
clocks running. When both are applied together, as at power-up, ``rst_n`` must not rise before
``presetn`` has been low for 4 ``pclk`` cycles, because the core side samples the APB side's request
as soon as its own reset ends. The reset values in the register table are those seen once the
reset has ended; ``STATUS`` then shows every slice idle.

Every valid and ready output is 0 or 1 from the end of its domain's reset. A port's ``last``,
``id``, address, tag and data outputs are defined only while its valid is 1 and may be unknown
before the first transfer.

Quad requests
-------------

A quad covers 2 x 2 pixels. Its position ``x`` and ``y`` counts in quads. Its header is:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 11:0
     - ``x``
     - quad column
   * - 23:12
     - ``y``
     - quad row
   * - 26:24
     - ``surface``
     - surface descriptor 0 to 7
   * - 28:27
     - ``samples``
     - 0: 1x, 1: 2x, 2: 4x, 3: 8x samples per pixel
   * - 30:29
     - ``rate``
     - coarse shading rate, width x height in pixels: 0: 1x1, 1: 1x2, 2: 2x1, 3: 2x2
   * - 31
     - ``op``
     - 0: read, 1: write
   * - 63:32
     - ``coverage``
     - one bit per sample value of the quad, bit v for value v (writes only)

A quad holds 4S values of 32 bits, where S is the sample count. Value ``v = p * S + s`` is sample
``s`` of pixel ``p``, and the pixels are numbered ``p = 2 * (py mod 2) + (px mod 2)``, so pixel 0 is
the top left one. A value is 24 bits of depth in bits 23:0 and 8 bits of stencil in bits 31:24;
the cache never looks inside it.

A 1x, 2x or 4x quad is one beat. An 8x quad is two beats: values 0 to 15 in the first and 16 to
31 in the second. ``dt_req_last`` is 1 on the only beat of a one-beat quad and on the second beat
of an 8x quad, and both beats carry the same header. Within a beat, value ``16 * b + i`` of beat
``b`` lies in ``dt_req_data[32 * i + 31 : 32 * i]``. Data and coverage bits beyond the quad's
values are ignored.

The four values ``4j`` to ``4j + 3`` of a beat form its lane group ``j``. A write stores a whole
lane group, all 128 bits of it from the request data, when any coverage bit of its four values is
set, and leaves it unchanged otherwise. The SRAMs have no bit mask, so an uncovered sample in a
written group is overwritten too. A write beat marks its line dirty even when its coverage selects
no lane group.

A read returns one response beat for each request beat. ``dt_rsp_tag`` is
``{last, surface, y, x}`` of that request beat and ``dt_rsp_data`` holds its values where the
request's data would be. Bits beyond the quad's values are 0. A write is posted and returns
nothing.

Hit latency is counted from the edge that accepts the request beat to the edge that accepts the
response with ``dt_rsp_ready`` held at 1. A read hit that meets no other response on its way back
answers in 11 cycles from the top row of slices, 10 from row 2 and 9 from rows 0 and 1. In a
sustained stream that mixes rows, a response of a lower row can meet one of an upper row at a
return merge, and one of them then waits there. With a read hit accepted in every cycle and spread
over all eight slices, the slowest read of 2,000 answers in 18 to 22 cycles; when a quarter of the
beats are writes, in 14 to 16 (testbench run ``sustained``, workload seeds 1 to 30). This misses
the specification's 13 cycles. Hits sustain one request beat per cycle, also when every beat goes
to one slice.

Tiles, footprint and slices
---------------------------

A tile is one cache line and one L2 line: 64 values, 2,048 bits. Its size in pixels depends on
the sample count alone, so that one region of memory is one tile at every rate. The rate decides
the order of the quads within the tile.

.. list-table:: Footprint
   :header-rows: 1
   :widths: 10 16 16 14 22 22

   * - samples
     - tile (pixels)
     - tile (quads, QW x QH)
     - beats a quad
     - rows of a beat
     - lanes of a beat
   * - 1x
     - 8 x 8
     - 4 x 4
     - 1
     - ``q / 4``
     - lane ``q mod 4``
   * - 2x
     - 8 x 4
     - 4 x 2
     - 1
     - ``q / 2``
     - lanes ``2 * (q mod 2)`` and the next
   * - 4x
     - 4 x 4
     - 2 x 2
     - 1
     - ``q``
     - all four
   * - 8x
     - 4 x 2
     - 2 x 1
     - 2
     - ``2 * q + b`` for beat ``b``
     - all four

The tile address is ``tx = x / QW`` and ``ty = y / QH``, and the quad's place in it
``qx = x mod QW`` and ``qy = y mod QH``. The quad number ``q`` follows the rate. With the coarse
pixel ``rw`` x ``rh`` pixels wide and high, a block of ``bw = min(rw, QW)`` by ``bh = min(rh, QH)``
quads holds one coarse quad, blocks are counted row by row, and quads within a block row by row::

   q = ((qy / bh) * (QW / bw) + qx / bw) * (bw * bh) + (qy mod bh) * bw + qx mod bw

At rate 1x1 this is ``q = qy * QW + qx``, the raster order.

In the cache a tile is four rows of 512 bits, each row four lanes of 128 bits, one lane in each
SRAM. Value ``v`` of quad ``q`` has the cache index ``c = q * 4S + v``, lies in row ``c / 16`` and
lane ``(c mod 16) / 4``, and is value ``c mod 4`` of that lane. A beat's lane group ``j`` goes to lane
``(c0 mod 16) / 4 + j``, where ``c0`` is the cache index of the beat's first value.

In memory a tile is always in the order of rate 1x1: memory index ``m = q1 * 4S + v`` with
``q1 = qy * QW + qx``. L2 beat ``k`` of a line holds values ``m = 8k`` to ``8k + 7``, value ``8k + i`` in
bits ``32 * i + 31 : 32 * i``. Filling a line converts memory order to the cache order of the
line's rate, and evicting it converts back. Both are permutations of whole quads.

The tile number is ``tile = {ty[11:0], tx[10:0]}``, 23 bits. It selects the slice by
``tile[2:0]``, the set by ``(tile >> 3) mod (LINES / 4)``, and the tag keeps ``tile >> 3`` whole,
so every set is used at every legal ``LINES``. A line's identity is its surface and tile. The
region's L2 line address is::

   addr = base[surface] + ty * pitch[surface] + tx       (modulo 2^32)

A line also records the format of its surface, its sample count and its rate. A request whose
surface and tile match a valid line hits when format, samples and rate match too. When one of
them differs it is a format miss: that line is the victim, it is written back if dirty, and the
region is filled again at the request's format, samples and rate. Write misses allocate.

The victim of a miss is the way that holds the region at another format, samples or rate; failing
that, the lowest-numbered invalid way of the set; failing that, the way that the set's pseudo-LRU
tree names. The tree has three bits a set, all 0 after a core reset. Bit 0 names the half (0: ways
0 and 1, 1: ways 2 and 3), bit 1 the way within ways 0 and 1 (0: way 0) and bit 2 the way within
ways 2 and 3 (0: way 2). Every beat that hits way ``w``, the replay of a missed beat included,
points the tree away from ``w``: bit 0 becomes the inverse of ``w``'s high bit, and the bit of
``w``'s half becomes the inverse of ``w``'s low bit. A flush invalidates every line and leaves the
trees as they are. The order of misses is therefore visible on ``l2_rreq`` and ``l2_wr``.

L2 port
-------

A slice misses one line at a time. Its fill is one read request on ``l2_rreq`` with the line
address and the slice number as ``id``. The L2 answers each request with a burst of exactly eight
beats on ``l2_rdata``, ``last`` on the eighth, all with the request's ``id``. Bursts are never
interleaved, but the L2 may answer requests of different ids in any order. At most eight reads
are outstanding, one for each slice. ``l2_rdata_ready`` comes straight from a register and may be
low for any number of cycles.

A dirty line leaves as a burst of exactly eight beats on ``l2_wr``, with the line address on every
beat and ``last`` on the eighth. Write bursts are never interleaved. The block relies on this
rule of the L2: a read issued after the last beat of a write to the same line was accepted
returns that write's data. The block never issues a read of a line whose write burst has not yet
been fully accepted. A fill's read request waits until the last beat of every eviction that any
slice started before the fill was requested has been accepted on ``l2_wr``, whatever its line.
An eviction that starts later may reach ``l2_wr`` after the read, but its write burst does not
start while the read of its line waits on ``l2_rreq``.

APB registers
-------------

The slave is APB3 on ``pclk``. Every register is 32 bits; ``apb_paddr[1:0]`` must be 0. An access
takes at least two wait states, since it crosses to the core domain through a four-phase
handshake. An access to an address not in the table, or to any register while the core is in
reset, ends with ``apb_pslverr`` and has no effect; a read then returns 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000 + 16i
     - ``SURF_BASE[i]``
     - RW
     - 0
     - line address of the surface's tile (0, 0)
   * - 0x004 + 16i
     - ``SURF_PITCH[i]``
     - RW
     - 0
     - [11:0] tiles per row of tiles
   * - 0x008 + 16i
     - ``SURF_CTRL[i]``
     - RW
     - 0
     - [0] ``ENABLE``, [5:4] ``FORMAT``
   * - 0x100
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: the depth-test port takes requests only while it is 1
   * - 0x104
     - ``FLUSH``
     - RW
     - 0
     - write 1 to [0] to start a flush; read [0] ``BUSY``, [1] ``DONE`` (set when a flush ends,
       cleared when the next one starts)
   * - 0x108
     - ``STATUS``
     - RO, W1C
     - 0x000000FF
     - [7:0] slice idle, one bit a slice; [8] ``ERR_SURFACE``, set when a quad names a
       disabled surface, cleared by writing 1
   * - 0x10C
     - ``ID``
     - RO
     - 0x0D7C0100
     - block identity

Bits that the table does not name read 0. Writes to them, to RO registers and to RO fields have no
effect and end without ``apb_pslverr``.

Surface i is 0 to 7. A quad that names a disabled surface is still served, with the descriptor's
values as they stand, and sets ``ERR_SURFACE`` when the quad reaches the address generator, which
can be some cycles after the port took it. ``FORMAT`` is a code that the cache only compares:
when it changes, the surface's cached lines become format misses at their next access.

A write of 1 to ``FLUSH[0]`` while a flush runs is ignored. Writing 0 does nothing.

A slice's ``STATUS`` bit is 0 from the cycle after the slice takes a beat until it holds no
request, miss, write-back or flush walk. A beat accepted on ``dt_req`` may wait in the spine for
any number of cycles behind a beat for a slice without room, and it counts in no ``STATUS`` bit
until it reaches its slice. Read responses that wait on ``dt_rsp`` may hold their slice's bit at 0
or not.

Flush
-----

A flush writes back every dirty line of every slice and invalidates every line.
``dt_req_ready`` falls at the clock edge at which the core takes the ``FLUSH`` write and stays low
until the flush ends. Every beat that ``dt_req`` accepted up to that edge is served first, and
every write among them reaches L2 before ``DONE`` is set. A flush ends when every slice has walked its lines and every one of its write
bursts was accepted on ``l2_wr``; ``BUSY`` then falls and ``DONE`` rises. Reads answered during the
flush may still be waiting on ``dt_rsp``.

A flush reaches slices whose clock gates are closed, so it works after any idle time.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it does
     - when each port accepts again
   * - ``rst_n`` alone
     - Discards the cache, dirty lines included, and every transfer in flight. Every descriptor
       returns to 0 and disabled, ``CTRL.ENABLE``, ``FLUSH`` and ``STATUS.ERR_SURFACE`` to 0. Reads
       outstanding at L2 are dropped with the L2, which the same reset clears. The APB slave
       keeps running, and its accesses to registers end with ``apb_pslverr`` while the core is
       in reset.
     - ``dt_req_ready``, ``l2_rdata_ready`` are 0 during the reset. After it ends,
       ``dt_req_ready`` stays 0 until software sets ``CTRL.ENABLE``; it rises in the cycle after
       the core takes that write. ``l2_rdata_ready`` rises within four ``clk`` cycles after ``rst_n``
       rises. An APB access
       open when the core reset starts ends within 10 ``pclk`` cycles. A write that ends with
       ``apb_pslverr`` has no effect, and no write takes effect after the core reset that it
       met. An APB access that starts within 8 ``pclk`` cycles after ``rst_n`` rises may
       still end with ``apb_pslverr`` and no effect; software repeats it.
   * - ``presetn`` alone
     - Resets only the APB slave and its side of the handshake. Descriptors, ``CTRL`` and the
       cache keep their state and traffic goes on. An access in flight takes effect on the core
       side once or not at all.
     - An access may start in the first ``pclk`` cycle after ``presetn`` rises. It waits with
       ``apb_pready`` low until the core side has finished any access cut short by the reset,
       then completes normally.

Scan is used only with ``scan_en`` at 1 and both clocks at 10 ns. In shift, every clock gate is
open and the chains shift one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. In functional
mode ``scan_en`` must be 0, and ``scan_out`` carries no function.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two quads to one position
     - Both go to the same slice, which serves them in request order. The later write wins, lane
       group by lane group.
   * - a read after a write to one position
     - The read returns the write's data in every lane group that the write covered, and the
       older data in the others.
   * - reads to different slices
     - Their responses may return in any order. Beats that go to one slice (every quad of one
       tile, both beats of an 8x quad) return in request order. ``dt_rsp_tag`` tells them apart.
   * - a hit under another slice's miss
     - Served without waiting for the miss; its response may come first.
   * - a request behind a miss in the same slice
     - Waits; the slice serves its requests in order.
   * - a format miss against an eviction in flight
     - The fill's read request waits until the last beat of the eviction has been accepted on
       ``l2_wr``, so the refill sees the evicted data.
   * - two tiles on one L2 line
     - Tiles of overlapping surfaces, or of rows closer than the surface's width (a pitch of 0
       after a core reset), can share an L2 line. The cache keeps them as separate lines, and
       the L2 line takes their write-backs in the order of eviction. A fill of the line, from
       either slice, sees every write-back of it that started before the fill was requested. The order of a flush's write-backs is free, so when two dirty tiles
       share a line, either may be the one that L2 keeps.
   * - a descriptor write during traffic
     - Takes effect for quads that reach the address generator, and for fills and evictions
       that are issued, after the core takes the write; for beats in flight the order is free.
       Flush a surface before you change its base or pitch.
   * - a flush during traffic
     - Beats accepted before the flush are served first and their writes reach L2; new beats wait
       for the flush to end.
   * - two APB accesses
     - In order; each ends before the next starts.

Slice partition ports
---------------------

``dtc_slice`` is placed eight times. The top addresses slice ``k`` with the tiles whose
``tile[2:0]`` is ``k``. Every slice port is registered inside the slice, except the path from
``wake`` to the slice's root clock gate.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the row's registered, synchronous reset
   * - ``wake``
     - in
     - 1
     - 1 in every cycle in which ``req_valid`` is 1, and possibly earlier; opens the root clock
       gate for the edge that takes the request
   * - ``req_valid``
     - in
     - 1
     - one request beat; allowed only when the top holds a credit for the slice
   * - ``req_fields``
     - in
     - 70
     - worked-out fields, see below
   * - ``req_data``
     - in
     - 512
     - request data, as at ``dt_req_data``
   * - ``req_credit``
     - out
     - 1
     - one-cycle pulse when an entry leaves the input queue; the queue has 8 entries
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - read response handshake; ``rsp_ready`` comes from a register of the top
   * - ``rsp_data``, ``rsp_tag``
     - out
     - 512, 28
     - as at ``dt_rsp``
   * - ``l2_rreq_valid``, ``l2_rreq_ready``
     - out, in
     - 1, 1
     - fill request handshake
   * - ``l2_rreq_tile``
     - out
     - 23
     - {surface, tag} of the line to fill
   * - ``l2_rdata_valid``, ``l2_rdata``, ``l2_rdata_last``
     - in
     - 1, 256, 1
     - fill beats; the slice always takes them
   * - ``l2_wr_valid``, ``l2_wr_ready``
     - out, in
     - 1, 1
     - eviction beat handshake
   * - ``l2_wr_tile``, ``l2_wr_data``, ``l2_wr_last``
     - out
     - 23, 256, 1
     - {surface, tag}, data and last beat of an eviction
   * - ``l2_wr_done``
     - in
     - 1
     - one-cycle pulse when the top's L2 port has accepted the last beat of this slice's oldest
       eviction
   * - ``l2_wr_pending``
     - out
     - 1
     - 1 while the slice has an eviction in flight: it rises in the cycle after a victim read
       starts and falls two cycles after the ``l2_wr_done`` pulse of the last eviction. The top
       starts no fill while any slice's is 1
   * - ``flush_req``, ``flush_done``
     - in, out
     - 1, 1
     - four-phase flush: ``flush_req`` stays 1 until ``flush_done`` is 1, then falls, and
       ``flush_done`` then falls
   * - ``idle``
     - out
     - 1
     - nothing queued, in flight, in the miss engine or among its evictions; 0 from the cycle
       after a request is taken at the latest, and at least two cycles before the first
       ``rsp_valid`` that the request causes; the top aims its response grants by it
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan chains 0 to 15

The top turns ``{surface, tag}`` and the slice number into the line address with the surface's
descriptor: ``tile = {tag, k}``.

``req_fields`` is, from bit 69 down:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 69
     - ``op``
     - 0 read, 1 write
   * - 68:66
     - ``surface``
     - as in the header
   * - 65:64
     - ``samples``
     - as in the header
   * - 63:62
     - ``rate``
     - as in the header
   * - 61:60
     - ``format``
     - the surface's ``FORMAT``
   * - 59:40
     - ``tag``
     - ``tile >> 3``
   * - 39:36
     - ``set``
     - ``(tile >> 3) mod (LINES / 4)``
   * - 35:34
     - ``row``
     - cache row of the beat
   * - 33:32
     - ``lane``
     - lane of the beat's lane group 0
   * - 31:28
     - ``lane_we``
     - lanes to write, already moved to their cache lanes; 0 for a read
   * - 27:0
     - ``rtag``
     - {last, surface, y, x}, returned as ``rsp_tag``
