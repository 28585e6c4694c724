Wold-DTC protocol models
========================

The fill and eviction order on the L2 port and the slice's miss and replay are the ordering rules
of this block. Two Murphi models check them at the smallest size at which requests collide, and
they were written before the RTL of the miss path. The message model (``model/murphi/dtc_msgs.m``)
holds two slices, the top's L2 port and the L2 as actors that exchange messages. The pipeline
model (``model/murphi/dtc_pipe.m``) holds one slice clock cycle by clock cycle. Both are checked
with the Rumur model checker, which explores every reachable state.

Running the models
------------------

You run both models with ``make model``. It is not part of CI. The target comes from
``model/murphi/model.mk``, which the top-level Makefile includes, and it builds into
``build/model/``. Rumur (the Debian package ``rumur``) and a C compiler must be installed. For
each model the script ``model/murphi/check_model.py`` generates the checker, compiles it with
``cc -O2 -mcx16 -lpthread``, runs it on four threads and prints one ``PASS`` or ``FAIL`` line.
The full log, with the counterexample trace if there is one, stays in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it runs
   * - ``model-msgs``
     - the message model with two ways a set, then with one way
   * - ``model-pipe``
     - the pipeline model with two ways a set, then with one way
   * - ``model-faults``
     - six copies of the models, each with one planted fault from ``tests/cases/``; each must
       end in its expected counterexample
   * - ``model``
     - all three

A run fails when Rumur or the compiler is missing or fails, when the checker reports an error or
a deadlock, when its log has no state count, and when it runs past 300 s. A planted fault fails
the run when its model finds no error or a different one.

Message model
-------------

Each slice serves one request at a time through its blocking miss engine. A request hits, or it
misses and picks a victim. A dirty victim goes into the eviction buffer, and its region enters the
hazard queue. The fill's read request waits while its region matches a hazard queue entry. The
read request then passes the top's read-request arbiter and a two-entry buffer to the L2, and the
fill's data comes back to the slice as one message. The missed request replays after the fill.
The eviction leaves as eight beats through the top's write merge, which locks on a slice from its
first beat to its last, and a two-entry buffer in front of the L2 pin. When the L2 accepts the
last beat, it writes the line and the top sends ``l2_wr_done`` to the slice, which retires its
oldest hazard queue entry.

The L2 answers a read with the line as it was when it accepted the read, or with a newer value
when a write to that line has landed since. The flush is the four-phase handshake of
``flush_req`` and ``flush_done``, with the top holding new requests back for its whole length.

Data is kept as a freshness bit on every copy of a region (line, eviction buffer, write beat, L2
line, read in flight and fill buffer). A write marks its own copy fresh and every other copy
stale, so a read checks that it returns the last write without the model carrying data values.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - item
     - model
     - design
   * - slices
     - 2
     - 8
   * - sets and ways
     - 1 set of 2 ways, and 1 set of 1 way
     - 16 sets of 4 ways
   * - regions a slice
     - 2
     - every tile of every surface
   * - rates of one region
     - 2
     - 4 rates, 4 sample counts, formats
   * - hazard queue
     - 2 entries
     - 4 entries
   * - read-request and write buffers in the top
     - 2 entries each
     - two-entry buffers at the pins and in the trunk
   * - write beats per eviction
     - 8
     - 8

The model leaves out the slice pipeline (the pipeline model has it), the eight read beats (they
are never interleaved, so the model delivers a fill as one message), surfaces and descriptors (a
region stands for one surface's tile), lanes and coverage, resets, and the weights of the
arbiter and the merge (each picks any waiting slice). With two regions a slice, the two-way run
has no capacity misses because two regions always fit; the one-way run has them.

It checks:

* data: a read returns the last write, every valid line holds the last write, and a region that
  is in no line and on no write path is fresh in the L2;
* order: no write beat of one burst arrives at the L2 between the beats of another, and a burst
  has eight beats with ``last`` on the eighth only;
* ownership: a set holds a region in at most one way, at one rate;
* flush: ``flush_req`` stays high through the walk and the drain, and ``flush_done`` is high only
  when every line of the slice is invalid and the L2 holds the last write of every region;
* unexpected messages: fill data that the slice does not wait for, ``l2_wr_done`` with an empty
  hazard queue, a second read from one slice, and more ``l2_wr_done`` pulses than evictions;
* deadlock: no reachable state without a move that changes the state;
* progress: from every reachable state, a state with every slice idle can be reached.

Pipeline model
--------------

One rule is one clock edge. Every register moves at once, and the inputs of the cycle are chosen
freely: a new request against a credit, ``rsp_ready``, ``l2_rreq_ready``, the first beat of a
fill, and the landing of an eviction at the L2 pin.

The top holds a credit counter. A request enters the input queue against a credit, and a credit
returns one cycle after an entry leaves the queue. The tag stage looks up the head of the input
queue, or the replayed request, selects the way, detects a format miss and updates the
replacement bit in one cycle, so the next request sees that update. A hit goes to the SRAM-stage
register, then to the SRAM, and a read's data goes into the two-entry output queue, which
``rsp_ready`` drains. A miss moves the request into the replay register and starts the miss
engine: the victim is read in four SRAM cycles into the eviction buffer, which then sends eight
write beats. The fill's read request waits for the hazard queue, its eight beats become four row
writes, the tag is written, and the request replays from the tag stage while later requests wait
in the input queue. The L2 lands an eviction at any later cycle and ``l2_wr_done`` reaches the
slice one cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - item
     - model
     - design
   * - sets and ways
     - 1 set of 2 ways, and 1 set of 1 way
     - 16 sets of 4 ways
   * - regions and rates
     - 2 regions at 2 rates
     - every tile of every surface at 4 rates
   * - data values
     - 2
     - 512 bits a beat
   * - input queue
     - 2 entries
     - 8 entries
   * - output queue
     - 2 entries
     - 2 entries
   * - hazard queue
     - 2 entries
     - 4 entries
   * - victim read, write beats, fill beats, row writes
     - 4, 8, 8, 4
     - 4, 8, 8, 4

The model leaves out the spine's stages on the request and credit paths (the credit loop is two
cycles, not seven), lanes and coverage (a write covers the whole line), 8x quads, the flush (the
message model has it), back-pressure on ``l2_wr`` (the top takes a beat every cycle), and gaps
inside a fill (the eight beats come back to back after a free delay). The two-way run has no
capacity misses; the one-way run has them. A run with three regions was stopped at 13.7 million
states after 285 s, and so was a message-model run with three regions a slice at 22 million
states after 240 s, so neither size is part of ``make model``. Rumur's progress check did not
finish on the pipeline model within the limit, so it checks deadlock but not progress.

It checks data (every read leaves the SRAM with the last write in request order), the order of
responses (a response leaves only when no older read is waiting), ownership, the credit count
(counter, credits in flight and queue entries always add up to the queue depth), no overflow of
the input or output queue, the messages that the slice does not expect, a fill row written
before the victim was read, a replay that misses, and deadlock.

Results
-------

The figures come from one ``make model`` run of the committed models on the shared build machine
with four threads. Times are wall-clock and change with the machine's load.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - run
     - states
     - time
     - result
   * - ``dtc_msgs``, two ways
     - 2,704,469
     - 70 s
     - no error, progress proved
   * - ``dtc_msgs_1way``
     - 486,577
     - 11 s
     - no error, progress proved
   * - ``dtc_pipe``, two ways
     - 2,788,683
     - 44 s
     - no error
   * - ``dtc_pipe_1way``
     - 875,172
     - 14 s
     - no error

With the decisions below, neither model found an error at these sizes. Each planted fault ends in
a counterexample within a few seconds:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - planted fault
     - property that fails
     - trace
   * - ``murphi_fill_bypass_hazard.patch``: the fill's read request ignores the hazard queue
     - data (a read returns a stale value)
     - A write hits region A at rate 0. A read of A at rate 1 is a format miss, so the dirty
       line goes to the eviction buffer. The fill's read request reaches the L2 before any
       eviction beat, the L2 returns the old line, and the replayed read returns it.
   * - ``murphi_early_wr_done.patch``: the top sends ``l2_wr_done`` when the slice hands over
       its last beat
     - flush (done before the L2 holds the data)
     - A slice with one dirty line takes a flush. The walk sends the eviction, the slice hands
       over the eighth beat while that beat still waits in front of the L2 pin, and the early
       ``l2_wr_done`` empties the hazard queue, so ``flush_done`` rises before the L2 has the
       line.
   * - ``murphi_unlocked_merge.patch``: the write merge does not lock on a burst
     - order (bursts interleaved)
     - Each slice writes one of its regions and then takes a format miss on it. Slice 0's first
       beat enters the write buffer, and slice 1's first beat follows it before slice 0's
       second.
   * - ``murphi_early_flush_done.patch``: ``flush_done`` rises when the eviction buffer is
       empty, not the hazard queue
     - flush (done before the L2 holds the data)
     - The walk's only eviction is handed over, the buffer is empty, and ``flush_done`` rises
       while its last beats still wait for the L2.
   * - ``murphi_late_dirty.patch``: the dirty bit is set by the SRAM write, one cycle after the
       lookup
     - data (a read returns a stale value)
     - A write to A at rate 1 replays after its fill. A read of A at rate 0 right behind it is
       a format miss, sees the line still clean, drops it without a write-back, and refills the
       old data from the L2.
   * - ``murphi_hit_under_miss.patch``: the input queue goes on with hits while a fill is
       outstanding
     - order (a response overtakes an older read)
     - A read of B misses and waits for its fill. A write and then a read of A behind it hit
       the other way, and the read of A is answered before the read of B.

The early ``l2_wr_done`` also lets a refill overtake its eviction in the L2, as the first fault
does, but the shortest trace runs through the flush.

Decisions for the RTL and the specification
-------------------------------------------

The models hold the following rules. The specification and the RTL must follow them, and a
change to any of them needs a new model run.

#. ``l2_wr_done`` is one pulse for each eviction. The top raises it when the L2 pin accepts the
   eviction's last beat, never when the slice hands the beat over. Evictions of one slice finish
   in order, so the slice retires its oldest hazard queue entry on each pulse. A pulse with an
   empty hazard queue is a fault and must be asserted against in the testbench.
#. A region enters the hazard queue when its victim read starts, and it stays until its
   ``l2_wr_done``. The fill compares its region (surface and tile, not rate) with every valid
   entry. A full hazard queue holds the next victim read, not the pipeline ahead of the miss.
#. The victim is, in order: the way that holds the region at another rate, format or sample
   count; the lowest invalid way; the pseudo-LRU way. The victim's tag is cleared when the miss
   is detected. A clean victim is dropped at once, and a dirty one lives on in the eviction
   buffer.
#. The dirty bit is set in the tag stage in the cycle of the lookup, together with the
   replacement update, so a format miss in the next cycle sees it.
#. The victim read starts only when the SRAM stage holds no request, so a write hit ahead of the
   miss reaches the SRAM first. The fill's read request is issued only after all four victim
   rows are in the eviction buffer, so a fill row never overwrites an unread victim row.
#. Every write miss allocates: the line is filled, and the write replays as a hit.
#. The replayed request has priority in the tag stage. While the miss engine is busy, no request
   leaves the input queue, so there is no hit under a miss inside one slice.
#. A credit returns when a request leaves the input queue for the tag stage, a request that then
   misses included, because it moves to the replay register.
#. A read moves from the SRAM-stage register into the SRAM only when the output queue has room
   for it and for the read that is leaving the SRAM, counting a response that leaves in the same
   cycle. A held read also holds the tag stage, so the head of the input queue is not looked up
   and no tag or replacement state changes until it moves. Writes need no room but stay in order
   behind a held read. With two entries this keeps one read a cycle while ``rsp_ready`` is high.
   Note that ``rsp_ready`` then reaches the tag stage's advance enable in the same cycle. If
   timing cannot take it, the room check must leave out the same-cycle response, and the output
   queue then needs three entries to keep one read a cycle.
#. The flush: the top stops issuing requests from the flush command until the flush ends. The
   slice starts its walk only with its input queue, pipeline and miss engine empty. The walk
   writes back every dirty line through the eviction buffer and the hazard queue, waiting for
   room, and invalidates every line. ``flush_done`` rises only when the hazard queue is empty.
   The top lowers ``flush_req`` after it sees ``flush_done``, and the slice then lowers
   ``flush_done``. The flush ends when every slice has both low.
#. The write merge locks on a slice from the first beat of its burst to the last, and every
   burst has eight beats with ``last`` on the eighth.

What is not checked
-------------------

The sizes are far below the design's. The models do not check fairness, so a slice that is
passed over by the arbiter or the merge forever is not found, and progress is proved only in the
message model. The three-bit pseudo-LRU tree of four ways is not modeled (two ways need one
bit). Capacity misses and format misses meet in no single run. Resets, descriptor changes,
lanes and the re-pack between cache and memory order are left to the testbench.

Cases for the testbench
-----------------------

Each counterexample above, and the stall rule, becomes one testbench case. The L2 model of the
testbench must assert exactly eight beats and one ``last`` per write burst, no interleaving, and
no read request to a line whose write burst has not been fully accepted.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - name
     - stimulus
     - expected outcome
   * - ``format_miss_refill``
     - Write a quad to a tile at rate 1x1, then read the same samples at rate 2x2, with
       ``l2_wr_ready`` held low for 50 cycles during the eviction.
     - No ``l2_rreq`` for the line until its eighth write beat is accepted. The read returns the
       written data.
   * - ``wr_done_at_l2_pin``
     - As above, but hold ``l2_wr_ready`` low only on the eighth beat, for 50 cycles, and also
       run it within a flush.
     - No ``l2_rreq`` for the line and no ``flush_done`` or ``FLUSH`` status done until that
       beat is accepted. Data as above.
   * - ``write_bursts_two_slices``
     - Dirty lines in two slices, then format misses in both in the same cycle, with
       ``l2_wr_ready`` toggled at random.
     - Each burst has eight beats with ``last`` on the eighth, and no beat of one burst falls
       between the beats of another.
   * - ``flush_slow_l2``
     - Dirty lines in every slice, ``l2_wr_ready`` low for long stretches, then a flush.
     - ``DONE`` only after the L2 model holds the last write of every dirty line. Every line
       misses afterwards.
   * - ``write_then_format_miss``
     - A write hit to a tile, and in the next cycle a read of the same tile at another rate, in
       one slice.
     - The line is written back with the new data before the refill, and the read returns the
       new data.
   * - ``hit_behind_miss``
     - A read miss to one tile followed by a write and a read that hit another line of the same
       slice.
     - The responses leave in request order, the missed read first.
   * - ``read_stream_rsp_stall``
     - A stream of read hits to one slice, with ``dt_rsp_ready`` low for 1 to 20 cycles at
       random, then high for 100 cycles.
     - No response is lost or repeated, all leave in order, and the slice answers one read a
       cycle while ``dt_rsp_ready`` stays high.
