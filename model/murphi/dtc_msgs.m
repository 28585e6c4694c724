-- Depth-tile cache L2 messages

const
  SLICES: 2;
  WAYS: 2;
  REGIONS: 2;
  L2_LINES: 1;
  RATES: 2;
  BEATS: 8;
  HAZARD_DEPTH: 2;
  TRUNK_DEPTH: 2;
  FLAG_LAG: 0;

type
  slice_t: scalarset(SLICES);
  region_t: scalarset(REGIONS);
  l2_line_t: 0..L2_LINES-1;
  rate_t: scalarset(RATES);
  way_t: 0..WAYS-1;
  beat_t: 0..BEATS;
  hazard_count_t: 0..HAZARD_DEPTH;
  trunk_count_t: 0..TRUNK_DEPTH;
  op_t: enum { READ, WRITE };
  watch_t: array [slice_t] of boolean;

  engine_t: enum {
    IDLE,
    VICTIM,
    FILL_GATE,
    FILL_WAIT,
    FLUSH_WALK,
    FLUSH_DRAIN,
    FLUSH_HOLD
  };

  -- A copy of a region's data is fresh when it holds the last value written.
  line_t: record
    valid: boolean;
    region: region_t;
    rate: rate_t;
    dirty: boolean;
    fresh: boolean;
  end;

  request_t: record
    op: op_t;
    region: region_t;
    rate: rate_t;
  end;

  -- Every copy of an eviction marks the slices whose fills must see it.
  eviction_t: record
    valid: boolean;
    region: region_t;
    fresh: boolean;
    sent: beat_t;
    watch: watch_t;
  end;

  slice_state_t: record
    lines: array [way_t] of line_t;
    replace: way_t;
    engine: engine_t;
    request: request_t;
    victim: way_t;
    eviction: eviction_t;
    hazard_count: hazard_count_t;
    rreq_valid: boolean;
    rreq_region: region_t;
    fill_valid: boolean;
    fill_fresh: boolean;
    walk: way_t;
    flush_done: boolean;
  end;

  read_t: record
    valid: boolean;
    slice: slice_t;
    region: region_t;
  end;

  beat_msg_t: record
    slice: slice_t;
    region: region_t;
    fresh: boolean;
    last: boolean;
    watch: watch_t;
  end;

  l2_read_t: record
    valid: boolean;
    region: region_t;
    old: boolean;
  end;

  l2_burst_t: record
    open: boolean;
    slice: slice_t;
    region: region_t;
    beats: beat_t;
    watch: watch_t;
  end;

var
  slices: array [slice_t] of slice_state_t;

  -- top
  pending_seen: array [slice_t] of boolean;
  flush_active: boolean;
  flush_req: array [slice_t] of boolean;
  port_read: read_t;
  l2_rreq: read_t;
  merge_locked: boolean;
  merge_owner: slice_t;
  trunk: array [0..TRUNK_DEPTH-1] of beat_msg_t;
  trunk_count: trunk_count_t;
  done_pending: array [slice_t] of hazard_count_t;

  -- L2: the line of each region, and whether its last write has been written back
  home_line: array [slice_t] of array [region_t] of l2_line_t;
  memory: array [slice_t] of array [region_t] of boolean;
  l2_reads: array [slice_t] of l2_read_t;
  l2_burst: l2_burst_t;

function line_of(s: slice_t; region: region_t): l2_line_t;
begin
  return home_line[s][region];
end;

-- Free a way and forget its contents
procedure clear_line(var line: line_t);
begin
  line.valid := false;
  undefine line.region;
  undefine line.rate;
  undefine line.dirty;
  undefine line.fresh;
end;

procedure clear_read(var read: read_t);
begin
  read.valid := false;
  undefine read.slice;
  undefine read.region;
end;

function can_evict(slice: slice_state_t): boolean;
begin
  return !slice.eviction.valid & slice.hazard_count < HAZARD_DEPTH;
end;

-- l2_wr_pending of a slice as the L2 port sees it, at once or through the top's registers
function port_sees(s: slice_t): boolean;
begin
  if FLAG_LAG = 0 then
    return slices[s].hazard_count > 0;
  end;
  return pending_seen[s];
end;

function writes_pending(): boolean;
begin
  for s: slice_t do
    if port_sees(s) then
      return true;
    end;
  end;
  return false;
end;

-- Whether l2_rreq offers a read of a line
function offered(l2_line: l2_line_t): boolean;
begin
  if l2_rreq.valid then
    return line_of(l2_rreq.slice, l2_rreq.region) = l2_line;
  end;
  return false;
end;

-- Whether any copy of an eviction still marks the fill of slice s
function watched(s: slice_t): boolean;
begin
  for e: slice_t do
    if slices[e].eviction.valid then
      if slices[e].eviction.watch[s] then
        return true;
      end;
    end;
  end;
  for i: 0..TRUNK_DEPTH-1 do
    if i < trunk_count then
      if trunk[i].watch[s] then
        return true;
      end;
    end;
  end;
  if l2_burst.open then
    if l2_burst.watch[s] then
      return true;
    end;
  end;
  return false;
end;

-- Mark every eviction of a line that is in flight for the fill of slice s
-- With the flags' lag only the slice's own evictions are marked. The port
-- may not yet see an eviction that another slice has just started, and the
-- model has no clock to tell how recent it is.
procedure watch_line(s: slice_t; l2_line: l2_line_t);
begin
  for e: slice_t do
    if slices[e].eviction.valid & (FLAG_LAG = 0 | e = s) then
      if line_of(e, slices[e].eviction.region) = l2_line then
        slices[e].eviction.watch[s] := true;
      end;
    end;
  end;
  for i: 0..TRUNK_DEPTH-1 do
    if i < trunk_count & (FLAG_LAG = 0 | trunk[i].slice = s) then
      if line_of(trunk[i].slice, trunk[i].region) = l2_line then
        trunk[i].watch[s] := true;
      end;
    end;
  end;
  if l2_burst.open & (FLAG_LAG = 0 | l2_burst.slice = s) then
    if line_of(l2_burst.slice, l2_burst.region) = l2_line then
      l2_burst.watch[s] := true;
    end;
  end;
end;

-- Mark every other copy of a region stale after a write
procedure write_region(s: slice_t; region: region_t; way: way_t);
begin
  alias slice: slices[s] do
    memory[s][region] := false;
    if slice.eviction.valid then
      if slice.eviction.region = region then
        slice.eviction.fresh := false;
      end;
    end;
    for i: 0..TRUNK_DEPTH-1 do
      if i < trunk_count then
        if trunk[i].slice = s & trunk[i].region = region then
          trunk[i].fresh := false;
        end;
      end;
    end;
    if l2_reads[s].valid then
      if l2_reads[s].region = region then
        l2_reads[s].old := false;
      end;
    end;
    if slice.fill_valid then
      if slice.request.region = region then
        slice.fill_fresh := false;
      end;
    end;
    for w: way_t do
      if w != way & slice.lines[w].valid then
        if slice.lines[w].region = region then
          slice.lines[w].fresh := false;
        end;
      end;
    end;
    slice.lines[way].fresh := true;
    slice.lines[way].dirty := true;
  end;
end;

-- Serve a request that hits; returns false on a miss
function serve(s: slice_t): boolean;
begin
  alias slice: slices[s] do
    for w: way_t do
      if slice.lines[w].valid then
        if slice.lines[w].region = slice.request.region
           & slice.lines[w].rate = slice.request.rate then
          if slice.request.op = READ then
            assert slice.lines[w].fresh "data: read returns a stale value";
          else
            write_region(s, slice.request.region, w);
          end;
          slice.replace := (w + 1) % WAYS;
          undefine slice.request;
          slice.engine := IDLE;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Pick the victim of a miss
procedure select_victim(var slice: slice_state_t);
var found: boolean;
begin
  found := false;

  -- same region at another rate
  for w: way_t do
    if !found & slice.lines[w].valid then
      if slice.lines[w].region = slice.request.region then
        slice.victim := w;
        found := true;
      end;
    end;
  end;

  -- then an empty way
  for w: way_t do
    if !found & !slice.lines[w].valid then
      slice.victim := w;
      found := true;
    end;
  end;

  -- then the replacement way
  if !found then
    slice.victim := slice.replace;
  end;

  if slice.lines[slice.victim].valid then
    if slice.lines[slice.victim].dirty then
      slice.engine := VICTIM;
      return;
    end;
  end;
  clear_line(slice.lines[slice.victim]);
  slice.engine := FILL_GATE;
end;

-- Copy a dirty line into the eviction buffer and count it in flight
procedure start_eviction(var slice: slice_state_t; way: way_t);
begin
  assert can_evict(slice) "eviction started without room";
  slice.eviction.valid := true;
  slice.eviction.region := slice.lines[way].region;
  slice.eviction.fresh := slice.lines[way].fresh;
  slice.eviction.sent := 0;
  for s: slice_t do
    slice.eviction.watch[s] := false;
  end;
  slice.hazard_count := slice.hazard_count + 1;
  clear_line(slice.lines[way]);
end;

-- Slice: requests
ruleset s: slice_t; region: region_t; rate: rate_t; op: op_t do
  rule "request"
    slices[s].engine = IDLE & !flush_active
  ==>
  begin
    slices[s].request.op := op;
    slices[s].request.region := region;
    slices[s].request.rate := rate;
    if !serve(s) then
      select_victim(slices[s]);
    end;
  end;
end;

-- Slice: miss engine
ruleset s: slice_t do
  rule "victim read"
    slices[s].engine = VICTIM & can_evict(slices[s])
  ==>
  begin
    start_eviction(slices[s], slices[s].victim);
    slices[s].engine := FILL_GATE;
  end;

  rule "fill request"
    slices[s].engine = FILL_GATE & !slices[s].rreq_valid
  ==>
  begin
    slices[s].rreq_valid := true;
    slices[s].rreq_region := slices[s].request.region;
    slices[s].engine := FILL_WAIT;
  end;

  rule "fill write and replay"
    slices[s].engine = FILL_WAIT & slices[s].fill_valid
  ==>
  begin
    alias slice: slices[s] do
      alias line: slice.lines[slice.victim] do
        line.valid := true;
        line.region := slice.request.region;
        line.rate := slice.request.rate;
        line.dirty := false;
        line.fresh := slice.fill_fresh;
      end;
      slice.fill_valid := false;
      undefine slice.fill_fresh;
      undefine slice.victim;
    end;
    assert serve(s) "replay misses after its fill";
  end;

  rule "eviction beat"
    slices[s].eviction.valid
    & trunk_count < TRUNK_DEPTH
    & (!merge_locked | merge_owner = s)
  ==>
  begin
    alias slice: slices[s] do
      trunk[trunk_count].slice := s;
      trunk[trunk_count].region := slice.eviction.region;
      trunk[trunk_count].fresh := slice.eviction.fresh;
      trunk[trunk_count].last := slice.eviction.sent = BEATS - 1;
      trunk[trunk_count].watch := slice.eviction.watch;
      trunk_count := trunk_count + 1;
      slice.eviction.sent := slice.eviction.sent + 1;
      merge_locked := true;
      merge_owner := s;
      if slice.eviction.sent = BEATS then
        merge_locked := false;
        undefine merge_owner;
        slice.eviction.valid := false;
        undefine slice.eviction.region;
        undefine slice.eviction.fresh;
        undefine slice.eviction.sent;
        undefine slice.eviction.watch;
      end;
    end;
  end;

  rule "l2_wr_done"
    done_pending[s] > 0
  ==>
  begin
    done_pending[s] := done_pending[s] - 1;
    if slices[s].hazard_count = 0 then
      error "l2_wr_done with no eviction in flight";
    end;
    slices[s].hazard_count := slices[s].hazard_count - 1;
  end;
end;

-- Slice: flush
ruleset s: slice_t do
  rule "flush walk start"
    flush_req[s] & slices[s].engine = IDLE & !slices[s].flush_done
  ==>
  begin
    slices[s].walk := 0;
    slices[s].engine := FLUSH_WALK;
  end;

  rule "flush walk step"
    slices[s].engine = FLUSH_WALK
    & (!slices[s].lines[slices[s].walk].valid
       | !slices[s].lines[slices[s].walk].dirty
       | can_evict(slices[s]))
  ==>
  begin
    alias slice: slices[s] do
      if slice.lines[slice.walk].valid & slice.lines[slice.walk].dirty then
        start_eviction(slice, slice.walk);
      else
        clear_line(slice.lines[slice.walk]);
      end;
      if slice.walk = WAYS - 1 then
        undefine slice.walk;
        slice.engine := FLUSH_DRAIN;
      else
        slice.walk := slice.walk + 1;
      end;
    end;
  end;

  rule "flush_done rise"
    slices[s].engine = FLUSH_DRAIN & slices[s].hazard_count = 0
  ==>
  begin
    slices[s].flush_done := true;
    slices[s].engine := FLUSH_HOLD;
  end;

  rule "flush_done fall"
    slices[s].engine = FLUSH_HOLD & !flush_req[s]
  ==>
  begin
    slices[s].flush_done := false;
    slices[s].engine := IDLE;
  end;
end;

-- Top: flush command and status
rule "flush command"
  !flush_active
==>
begin
  flush_active := true;
  for s: slice_t do
    flush_req[s] := true;
  end;
end;

ruleset s: slice_t do
  rule "flush_req fall"
    flush_req[s] & slices[s].flush_done
  ==>
  begin
    flush_req[s] := false;
  end;
end;

rule "flush status done"
  flush_active
  & forall s: slice_t do !flush_req[s] & !slices[s].flush_done end
==>
begin
  flush_active := false;
end;

-- Top: the port's copy of l2_wr_pending follows the slice after any delay
ruleset s: slice_t do
  rule "l2_wr_pending sync"
    FLAG_LAG = 1 & pending_seen[s] != (slices[s].hazard_count > 0)
  ==>
  begin
    pending_seen[s] := !pending_seen[s];
  end;
end;

-- Top: the read-request arbiter hands one fill at a time to the L2 port
-- A slice's own eviction reaches the port's flags before its fill request
-- reaches the port, because the victim read outlasts the flags' lag.
ruleset s: slice_t do
  rule "read arbiter grant"
    slices[s].rreq_valid & !port_read.valid
    & (slices[s].hazard_count = 0 | port_sees(s))
  ==>
  begin
    port_read.valid := true;
    port_read.slice := s;
    port_read.region := slices[s].rreq_region;
    watch_line(s, line_of(s, slices[s].rreq_region));
    slices[s].rreq_valid := false;
    undefine slices[s].rreq_region;
  end;
end;

-- Top: a fill read starts when the port sees no l2_wr_pending and l2_rreq is free
-- The address unit takes no write burst while it works out the read's line,
-- so the read reaches l2_rreq in the same step.
rule "l2 read start"
  port_read.valid & !l2_rreq.valid & !writes_pending()
==>
begin
  l2_rreq := port_read;
  clear_read(port_read);
end;

-- L2: read request accepted at the pin
rule "l2 read accept"
  l2_rreq.valid
==>
var s: slice_t;
begin
  s := l2_rreq.slice;
  if l2_reads[s].valid then
    error "second read from one slice";
  end;
  l2_reads[s].valid := true;
  l2_reads[s].region := l2_rreq.region;
  l2_reads[s].old := memory[s][l2_rreq.region];
  clear_read(l2_rreq);
end;

-- L2: answer a read with the data of its issue or newer
-- The eight read beats of one response are never interleaved with another's,
-- so the response reaches the fill buffer as one message.
ruleset s: slice_t; newer: boolean do
  rule "l2 read data"
    l2_reads[s].valid
    & (newer | memory[s][l2_reads[s].region] != l2_reads[s].old)
  ==>
  begin
    alias slice: slices[s] do
      if slice.engine != FILL_WAIT | slice.rreq_valid | slice.fill_valid then
        error "fill data that the slice does not expect";
      end;
      slice.fill_valid := true;
      if newer then
        slice.fill_fresh := memory[s][l2_reads[s].region];
      else
        slice.fill_fresh := l2_reads[s].old;
      end;
    end;
    l2_reads[s].valid := false;
    undefine l2_reads[s].region;
    undefine l2_reads[s].old;
  end;
end;

-- L2: write beat accepted at the pin
-- A burst does not start while l2_rreq offers a read of its line. Its slice's
-- flag reaches the port first, because the victim read outlasts the flags' lag.
rule "l2 write accept"
  trunk_count > 0
  & (l2_burst.open
     | (!offered(line_of(trunk[0].slice, trunk[0].region)) & port_sees(trunk[0].slice)))
==>
var beat: beat_msg_t;
begin
  beat := trunk[0];
  for i: 0..TRUNK_DEPTH-2 do
    if i + 1 < trunk_count then
      trunk[i] := trunk[i + 1];
    end;
  end;
  trunk_count := trunk_count - 1;
  undefine trunk[trunk_count];

  if l2_burst.open then
    if l2_burst.slice != beat.slice | l2_burst.region != beat.region then
      error "order: write bursts interleaved at the L2 port";
    end;
    for s: slice_t do
      l2_burst.watch[s] := l2_burst.watch[s] | beat.watch[s];
    end;
  else
    l2_burst.open := true;
    l2_burst.slice := beat.slice;
    l2_burst.region := beat.region;
    l2_burst.beats := 0;
    l2_burst.watch := beat.watch;
  end;
  l2_burst.beats := l2_burst.beats + 1;

  if beat.last != (l2_burst.beats = BEATS) then
    error "order: last flag not on the eighth beat";
  end;

  if beat.last then
    memory[beat.slice][beat.region] := beat.fresh;
    if done_pending[beat.slice] = HAZARD_DEPTH then
      error "more l2_wr_done than evictions";
    end;
    done_pending[beat.slice] := done_pending[beat.slice] + 1;
    l2_burst.open := false;
    undefine l2_burst.slice;
    undefine l2_burst.region;
    undefine l2_burst.beats;
    undefine l2_burst.watch;
  end;
end;

-- One region gets the last L2 line and every other region shares line 0.
-- With one line that is every region of both slices. With two, three regions
-- share line 0: both regions of one slice and one of the other slice.
ruleset own_slice: slice_t; own_region: region_t do
startstate
begin
  for s: slice_t do
    for r: region_t do
      home_line[s][r] := 0;
    end;
  end;
  home_line[own_slice][own_region] := L2_LINES - 1;

  for s: slice_t do
    for w: way_t do
      clear_line(slices[s].lines[w]);
    end;
    slices[s].replace := 0;
    slices[s].engine := IDLE;
    slices[s].eviction.valid := false;
    slices[s].hazard_count := 0;
    slices[s].rreq_valid := false;
    slices[s].fill_valid := false;
    slices[s].flush_done := false;
    flush_req[s] := false;
    pending_seen[s] := false;
    done_pending[s] := 0;
    l2_reads[s].valid := false;
    for r: region_t do
      memory[s][r] := true;
    end;
  end;
  flush_active := false;
  clear_read(port_read);
  clear_read(l2_rreq);
  merge_locked := false;
  trunk_count := 0;
  l2_burst.open := false;
end;
end;

-- Ownership
invariant "ownership: a region in at most one line at one rate"
  forall s: slice_t do forall w1: way_t do forall w2: way_t do
    (w1 != w2 & slices[s].lines[w1].valid & slices[s].lines[w2].valid)
      -> slices[s].lines[w1].region != slices[s].lines[w2].region
  end end end;

-- Data
invariant "data: every valid line holds the last write"
  forall s: slice_t do forall w: way_t do
    slices[s].lines[w].valid -> slices[s].lines[w].fresh
  end end;

invariant "data: a region absent from its slice is fresh in the L2 or on its way"
  forall s: slice_t do forall r: region_t do
    (!exists w: way_t do slices[s].lines[w].valid & slices[s].lines[w].region = r end
     & !(slices[s].eviction.valid & slices[s].eviction.region = r)
     & !exists i: 0..TRUNK_DEPTH-1 do i < trunk_count & trunk[i].slice = s & trunk[i].region = r end)
    -> memory[s][r]
  end end;

invariant "data: a fill reads its line after every eviction of the line that was in flight when the fill reached the L2 port"
  forall s: slice_t do
    l2_reads[s].valid -> !watched(s)
  end;

-- L2 port
invariant "l2: a read and a write burst of one line are never open together on the L2 pins"
  (l2_rreq.valid & l2_burst.open)
    -> line_of(l2_rreq.slice, l2_rreq.region) != line_of(l2_burst.slice, l2_burst.region);

-- Flush
invariant "flush: flush_req held until flush_done"
  forall s: slice_t do
    (slices[s].engine = FLUSH_WALK | slices[s].engine = FLUSH_DRAIN) -> flush_req[s]
  end;

invariant "flush: done only with every line invalid and written back"
  forall s: slice_t do
    slices[s].flush_done ->
      ((forall w: way_t do !slices[s].lines[w].valid end)
       & (forall r: region_t do memory[s][r] end))
  end;

-- Progress
liveness "every slice can return to idle"
  forall s: slice_t do slices[s].engine = IDLE & !slices[s].flush_done end;
