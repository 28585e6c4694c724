Wold-DTC protocol models
========================

The fill and eviction order on the L2 port and the slice's miss and replay are the ordering rules
of this block. Two Murphi models check them at the smallest size at which requests collide. The
message model (``model/murphi/dtc_msgs.m``) holds two slices, the top's L2 port and the L2 as
actors that exchange messages. The pipeline model (``model/murphi/dtc_pipe.m``) holds one slice
clock cycle by clock cycle. Both are checked with the Rumur model checker, which explores every
reachable state.

Running the models
------------------

You run both models with ``make model``. It is not part of CI. The target comes from
``model/murphi/model.mk``, which the top-level Makefile includes, and it builds into
``build/model/``. Rumur (the Debian package ``rumur``) and a C compiler must be installed. For
each run the script ``model/murphi/check_model.py`` generates the checker, compiles it with
``cc -O2 -mcx16 -lpthread``, runs it and prints one ``PASS`` or ``FAIL`` line. The full log, with
the counterexample trace if there is one, stays in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it runs
   * - ``model-msgs``
     - the message model with two ways a set, then with one way and two L2 lines, then both
       again with a late ``l2_wr_pending``, and the late-flag model with every eviction marked
       for every fill, which must end in a counterexample
   * - ``model-pipe``
     - the pipeline model with two ways a set, then with one way
   * - ``model-faults``
     - nine copies of the models, each with one planted fault from ``tests/cases/``; each must
       end in its expected counterexample
   * - ``model``
     - all three

The models run on four threads. A run that must end in a counterexample runs on one thread,
which keeps the search breadth-first, so it ends in the same shortest trace every time. On four
threads the first error found can differ from run to run.

A run fails when Rumur or the compiler is missing or fails, when the checker reports an error or
a deadlock, when its log has no state count, and when it runs past 900 s (300 s on one thread). A
planted fault fails the run when its model finds no error or a different one.

Message model
-------------

Each slice serves one request at a time through its blocking miss engine. A request hits, or it
misses and picks a victim. A dirty victim goes into the eviction buffer, and the slice's hazard
queue counts it from its victim read until its ``l2_wr_done``. A full hazard queue holds the next
victim read. The slice raises the fill's read request right after the victim read, and the top's
read-request arbiter hands one request at a time to the L2 port. The port starts the read only
when no slice reports ``l2_wr_pending`` and no earlier read waits on ``l2_rreq``. The model moves a
started read to ``l2_rreq`` in one step. A burst whose flag the port did not yet see cannot get
there first, because its four victim row reads, the write merges and its own pass through the
address unit take longer than the read's six cycles from its start to the pins. The fill's data comes back to the slice as one message, and the missed
request replays after the fill.

The eviction leaves as eight beats through the top's write merge, which locks on a slice from its
first beat to its last, and a two-entry buffer in front of the L2 pin. A burst does not start on
``l2_wr`` while ``l2_rreq`` offers a read of its line. When the L2 accepts the last beat, it writes
the line and the top sends ``l2_wr_done`` to the slice, which counts the eviction out of its
hazard queue.

The L2 answers a read with the line as it was when it accepted the read, or with a newer value
when a write-back of the same region has landed since. The flush is the four-phase handshake of
``flush_req`` and ``flush_done``, with the top holding new requests back for its whole length.

A region stands for one surface's tile. Tiles of overlapping surfaces, or of rows closer than the
pitch, share an L2 line (Wold-DTC interface, Requests that meet). In the two-way runs every region
of both slices lies on one L2 line, so the two regions of one slice meet on it and so do regions
of both slices. The one-way runs give one region a second line of its own. Three regions then
share line 0 (both regions of one slice and one of the other slice), and a write burst of line 1
can start while a read of line 0 waits on ``l2_rreq``. A second line tells the slices and regions
apart, so the checker can no longer fold states that differ only in their names. A two-way run
with two lines, started by hand, explored 40.3 million states in 260 s on four threads, and its
progress check had proved few of them when it was stopped about a minute later, so that size is
not part of ``make model``.

Data is kept as a freshness bit on every copy of a region (line, eviction buffer, write beat, read
in flight and fill buffer). A write marks its own copy fresh and every other copy stale, so a read
checks that it returns the last write without the model carrying data values. The L2 keeps one
bit for each region, which is set once the region's last write has been written back. A
write-back of another region on the same line leaves it set, because the cache keeps the tiles of
one line as separate lines and the line takes their write-backs in the order of eviction.

The order on a line is checked with marks. When a fill's read request reaches the L2 port, every
eviction of its line that is in flight in the block is marked for that fill, in the eviction
buffer, in the write buffer and as the open burst on ``l2_wr``. The L2 must not accept the fill's
read while one of its marked evictions has a beat that it has not accepted.

The top registers each slice's ``l2_wr_pending`` twice, so the L2 port sees an eviction a few
cycles after its victim read starts. In the runs without lag the port sees every slice's hazard
queue at once. In the lag runs (``FLAG_LAG = 1``) the port holds a copy of each slice's flag that
follows the slice after any delay. The model then takes two timing rules of the design as given:
the first beat of a burst reaches ``l2_wr`` only after the port sees its slice's flag, and a
slice's fill request reaches the port only after the port sees the flag of the slice's own
eviction. Both rest on the four cycles of the victim read, and the pipeline model checks them. With
the lag a fill is marked only with the evictions of its own slice, since the model has no clock to
tell how recently another slice started one. The run ``dtc_msgs_lag_window`` applies
``model/murphi/mark_every_eviction.patch``, which marks every eviction, and must end in a
counterexample, which shows the window. One slice's fill request reaches the port just after the
other slice's victim read, the port does not yet see that slice's flag, and the L2 accepts the
fill's read before the first beat of the eviction of its line.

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
   * - L2 lines
     - 1 for all four regions with two ways, 2 with one way
     - one for each tile, shared by tiles of overlapping surfaces or of rows closer than the
       pitch
   * - rates of one region
     - 2
     - 4 rates, 4 sample counts, formats
   * - hazard queue
     - counts 2 evictions
     - counts 4 evictions
   * - reads in the L2 port
     - one waiting for its start, one on ``l2_rreq``
     - one waiting for its start, one on ``l2_rreq``
   * - write buffer in the top
     - 2 beats
     - two-entry buffers at the pins and in the trunk
   * - write beats per eviction
     - 8
     - 8
   * - ``l2_wr_pending`` at the L2 port
     - at once, or after any delay in the lag runs
     - through the slice's port register and two registers in the top

The model leaves out the slice pipeline (the pipeline model has it), the eight read beats (they
are never interleaved, so the model delivers a fill as one message), surfaces and descriptors (a
region stands for one surface's tile, on the line given above), lanes and coverage, resets, and
the weights of the arbiter and the merge (each picks any waiting slice). The L2 takes a write beat
in the step in which ``l2_wr`` offers it, so a beat that waits on the pins for ``l2_wr_ready`` is
not a state of the model. With two regions a slice, the two-way runs have no capacity misses
because two regions always fit. The one-way runs have them.

It checks:

* data: a read returns the last write, every valid line holds the last write, a region that is in
  no line and on no write path has its last write in the L2, and the L2 accepts a fill's read only
  after the last beat of every eviction marked for that fill;
* l2: a read of a line is never on ``l2_rreq`` while a write burst of that line is open on
  ``l2_wr``, and no burst opens on a line that ``l2_rreq`` offers;
* order: no write beat of one burst arrives at the L2 between the beats of another, and a burst
  has eight beats with ``last`` on the eighth only;
* ownership: a set holds a region in at most one way, at one rate;
* flush: ``flush_req`` stays high through the walk and the drain, and ``flush_done`` is high only
  when every line of the slice is invalid and the last write of every region of the slice has been
  written back;
* unexpected messages: fill data that the slice does not wait for, ``l2_wr_done`` with no eviction
  counted in flight, a second read from one slice, and more ``l2_wr_done`` pulses than evictions;
* deadlock: no reachable state without a move that changes the state;
* progress: from every reachable state, a state with every slice idle can be reached.

Pipeline model
--------------

One rule is one clock edge. Every register moves at once, and the inputs of the cycle are chosen
freely: a new request against a credit, ``rsp_ready``, the L2 port's readiness to take a fill
read, the first beat of a fill, and the landing of an eviction at the L2 pin.

The top holds a credit counter. A request enters the input queue against a credit, and a credit
returns one cycle after an entry leaves the queue. The tag stage looks up the head of the input
queue, or the replayed request, selects the way, detects a format miss and updates the
replacement bit in one cycle, so the next request sees that update. A hit goes to the SRAM-stage
register, then to the SRAM, and a read's data goes into the two-entry output queue, which
``rsp_ready`` drains. A miss moves the request into the replay register and starts the miss
engine: the victim is read in four SRAM cycles into the eviction buffer, which then sends eight
write beats. The hazard queue counts the eviction from the cycle its victim read starts. The
fill's read request follows the victim read at once. The slice drives ``l2_wr_pending`` from a port
register, and two registers in the top carry it to the L2 port, which takes the fill's read only
while the flag that it sees is low. The fill's eight beats become four row writes, the tag is
written, and the request replays from the tag stage while later requests wait in the input queue.
The L2 lands an eviction at any later cycle, ``l2_wr_done`` reaches the slice one cycle after that,
and the hazard queue counts the eviction out at the next edge.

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
     - counts 2 evictions
     - counts 4 evictions
   * - registers from the hazard queue to the L2 port
     - 3
     - 3
   * - victim read, write beats, fill beats, row writes
     - 4, 8, 8, 4
     - 4, 8, 8, 4

The model leaves out the spine's stages on the request and credit paths (the credit loop is two
cycles, not seven), so the L2 port may take a fill's read in the cycle after the slice raises it
and a write beat counts as at the port when it leaves the slice. Both make the timing checks
below harder to meet than in the design. It also leaves out lanes and coverage (a write covers the
whole line), 8x quads, the flush (the message model has it), back-pressure on ``l2_wr`` (the top
takes a beat every cycle), and gaps inside a fill (the eight beats come back to back after a free
delay). Each region has an L2 line of its own. The fill waits for every eviction of the slice, so
two regions of the slice on one line would meet the same rule, and the message model covers
shared lines. The two-way run has no capacity misses; the one-way run has them. The model has no
progress property, because Rumur's progress check did not finish on it within the time limit.

It checks data (every read leaves the SRAM with the last write in request order, and the L2 port
takes a fill's read only after every eviction of the slice has landed), the timing of
``l2_wr_pending`` (an eviction's first write beat leaves the slice only after the L2 port sees the
flag), the order of responses (a response leaves only when no older read is waiting), ownership,
the credit count (counter, credits in flight and queue entries always add up to the queue depth),
no overflow of the input or output queue, the messages that the slice does not expect, a fill row
written before the victim was read, a replay that misses, and deadlock.

Results
-------

The figures come from one ``make model`` run of the models and planted faults described here, on
the build machine, into ``build/model/``. The runs that must end in a counterexample used one
thread and the others four. The whole make took 14 minutes 38 seconds. Times are wall-clock and
change with the machine's load.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 10 26

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``dtc_msgs``, two ways, one line
     - 10,846,263
     - 36,291,681
     - 325 s
     - no error, progress proved
   * - ``dtc_msgs_1way``, two lines
     - 391,114
     - 1,342,442
     - 9 s
     - no error, progress proved
   * - ``dtc_msgs_lag``, two ways, one line
     - 13,812,720
     - 50,614,993
     - 370 s
     - no error, progress proved
   * - ``dtc_msgs_lag_1way``, two lines
     - 535,903
     - 1,970,404
     - 11 s
     - no error, progress proved
   * - ``dtc_msgs_lag_window``
     - 4,403
     - 9,321
     - 0 s
     - data counterexample in 15 steps, as required
   * - ``dtc_pipe``, two ways
     - 2,929,983
     - 10,977,787
     - 35 s
     - no error
   * - ``dtc_pipe_1way``
     - 188,124
     - 706,054
     - 2 s
     - no error

In the message model most of the time goes into the progress check. The search itself took
74 s of the 325 s in ``dtc_msgs`` and 102 s of the 370 s in ``dtc_msgs_lag``. With the decisions
below, neither model found an error at these sizes. Each planted fault ends in a counterexample
within a few seconds. The steps count the start state.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - planted fault
     - property that fails
     - steps
     - trace
   * - ``murphi_fill_bypass_hazard.patch``: a fill waits only for evictions of its own region
       in its own slice, and the L2 port starts it whatever ``l2_wr_pending`` shows
     - data (a fill reads its line before an eviction that was marked for it)
     - 15
     - Slice 1 misses one of its regions and its fill request waits at the arbiter. Slice 0
       writes region A, then reads A at the other rate, a format miss that moves the dirty line
       into the eviction buffer. Slice 1's fill request reaches the L2 port after that victim
       read, on the same line, and the L2 accepts its read before any beat of the eviction.
   * - ``murphi_write_past_read.patch``: a write burst starts while ``l2_rreq`` offers a read of
       its line
     - l2 (a read and a write burst of one line open together)
     - 16
     - Slice 1's fill read of the line waits on ``l2_rreq``. Slice 0 takes a format miss on a
       dirty line of the same line, and the L2 accepts its first write beat while the read is
       still offered.
   * - ``murphi_early_wr_done.patch``: the top sends ``l2_wr_done`` when the slice hands over
       its last beat
     - flush (done before the L2 holds the data)
     - 28
     - A slice with one dirty line takes a flush. The walk sends the eviction, the slice hands
       over the eighth beat while that beat still waits in front of the L2 pin, and the early
       ``l2_wr_done`` counts the eviction out of the hazard queue, so ``flush_done`` rises before
       the L2 has the line.
   * - ``murphi_unlocked_merge.patch``: the write merge does not lock on a burst
     - order (bursts interleaved)
     - 23
     - Each slice writes one of its regions and then takes a format miss on it. One slice's
       first beat enters the write buffer, and the other slice's first beat follows it before
       the first slice's second.
   * - ``murphi_early_flush_done.patch``: ``flush_done`` rises when the eviction buffer is
       empty, not when the hazard queue counts no eviction
     - flush (done before the L2 holds the data)
     - 27
     - The walk's only eviction is handed over, the buffer is empty, and ``flush_done`` rises
       while its last beat still waits for the L2.
   * - ``murphi_late_dirty.patch``: the dirty bit is set by the SRAM write, one cycle after the
       lookup
     - data (a read returns a stale value)
     - 31
     - A write to A at rate 1 replays after its fill. A read of A at rate 0 right behind it is
       a format miss, sees the line still clean, drops it without a write-back, and refills the
       old data from the L2.
   * - ``murphi_hit_under_miss.patch``: the input queue goes on with hits while a fill is
       outstanding
     - order (a response overtakes an older read)
     - 22
     - A read of B fills its line. A read of A then misses and waits for its fill, and a read
       of B behind it hits and is answered before the read of A.
   * - ``murphi_late_hazard_count.patch``: the hazard queue counts an eviction from the end of
       its victim read
     - l2 (a write burst leaves the slice before the L2 port sees ``l2_wr_pending``)
     - 23
     - A write to A replays after its fill, and a read of A at the other rate is a format miss
       on the dirty line. The count rises after the fourth victim row, and the first write beat
       leaves the slice one cycle later, while the flag has not yet left the slice's port
       register.
   * - ``murphi_fill_ignores_pending.patch``: the L2 port takes a fill's read whatever
       ``l2_wr_pending`` shows
     - data (a fill's read reaches the L2 before an eviction of its slice)
     - 24
     - As above, with the count right. The fill's read request follows the fourth victim row,
       and the L2 port takes it in the next cycle while the eviction's beats are still leaving
       the slice.

The early ``l2_wr_done`` also drops ``l2_wr_pending`` while the eviction's last beat waits in front
of the L2 pin, so a fill's read can meet the open burst on the pins. A four-thread run of the same
fault ended on the l2 property instead.

Decisions for the RTL and the specification
-------------------------------------------

The models hold the following rules. The specification and the RTL must follow them, and a
change to any of them needs a new model run.

#. ``l2_wr_done`` is one pulse for each eviction. The top raises it when the L2 pin accepts the
   eviction's last beat, never when the slice hands the beat over. Evictions of one slice finish
   in order, and the slice counts one eviction out of its hazard queue on each pulse. A pulse
   with no eviction counted in flight is a fault and must be asserted against in the testbench.
#. The hazard queue holds no tiles. It counts the slice's evictions in flight, from the cycle the
   victim read starts until a cycle after the eviction's ``l2_wr_done``, and the slice drives
   ``l2_wr_pending`` while the count is not zero. A full hazard queue holds the next victim read,
   not the pipeline ahead of the miss. The slice raises the fill's read request right after the
   victim read, without comparing regions. The L2 port starts a fill read only when no slice
   reports ``l2_wr_pending`` and no earlier read waits on ``l2_rreq``. A write burst does not start
   on ``l2_wr`` while ``l2_rreq`` offers a read of the burst's line. The port sees a slice's flag
   through the slice's port register and two registers in the top, and it checks the flags no
   sooner than four cycles after the slice asks for the fill, so a fill's read follows every
   eviction that any slice started before the fill was asked for, whatever its line. An eviction
   that starts later may reach ``l2_wr`` after the read.
#. The victim is, in order: the way that holds the region at another rate, format or sample
   count; the lowest invalid way; the pseudo-LRU way. The victim's tag is cleared when the miss
   is detected. A clean victim is dropped at once, and a dirty one lives on in the eviction
   buffer.
#. The dirty bit is set in the tag stage in the cycle of the lookup, together with the
   replacement update, so a format miss in the next cycle sees it.
#. The victim read starts only when the SRAM stage holds no request, so a write hit ahead of the
   miss reaches the SRAM first. The fill's read request is issued only after all four victim
   rows are in the eviction buffer, so a fill row never overwrites an unread victim row. The four
   cycles of the victim read also cover the three registers between the hazard queue and the L2
   port, so the port sees a slice's flag before that slice's first write beat or fill request
   arrives. A shorter victim read, or more registers on the flag, needs a new model run.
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
   writes back every dirty line through the eviction buffer, waiting for room in the hazard
   queue, and invalidates every line. ``flush_done`` rises only when the hazard queue counts no
   eviction. The top lowers ``flush_req`` after it sees ``flush_done``, and the slice then lowers
   ``flush_done``. The flush ends when every slice has both low.
#. The write merge locks on a slice from the first beat of its burst to the last, and every
   burst has eight beats with ``last`` on the eighth.

What is not checked
-------------------

The sizes are far below the design's. The models do not check fairness, so a slice that is
passed over by the arbiter or the merge forever is not found, and progress is proved only in the
message model. How long a fill can wait at the L2 port behind evictions of other slices is not
measured. The three-bit pseudo-LRU tree of four ways is not modeled (two ways need one bit).
Capacity misses and format misses meet in no single run, and a second L2 line appears only in
the one-way runs. The message model has no clock. Its lag runs allow any delay of the flags and
take the two timing rules of the victim read as given, and the pipeline model checks those rules
for one slice with the top's request and write paths taken as zero cycles. The design's own
register counts on these paths are not read from the RTL. Resets, descriptor changes, lanes and
the re-pack between cache and memory order are left to the testbench.

Cases for the testbench
-----------------------

Each counterexample above, and the stall rule, becomes one testbench case. The L2 model of the
testbench must assert exactly eight beats and one ``last`` per write burst, no interleaving,
no read request to a line whose write burst has not been fully accepted, and no write burst that
starts while ``l2_rreq`` offers its line.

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
   * - ``alias_across_slices``
     - Two surfaces with the same base and a pitch of 0, so that their tiles share L2 lines. A
       format miss in one slice evicts a dirty tile of one surface, with ``l2_wr_ready`` held low
       for 50 cycles, while another slice misses a tile of the other surface on the same line.
     - ``l2_rreq`` never offers the line while its write burst is open, and no burst of the line
       starts while ``l2_rreq`` offers it.
   * - ``alias_capacity_miss``
     - As above, but in one slice: a capacity miss whose dirty victim lies on the same L2 line as
       the missed tile, with ``l2_wr_ready`` held low for 50 cycles during the eviction.
     - No ``l2_rreq`` until the victim's eighth write beat is accepted, and the fill returns the
       victim's data.
