-- Depth-tile cache L2 messages

const
  SLICES: 2;
  WAYS: 2;
  REGIONS: 2;
  RATES: 2;
  BEATS: 8;
  HAZARD_DEPTH: 2;
  RREQ_DEPTH: 2;
  TRUNK_DEPTH: 2;

type
  slice_t: scalarset(SLICES);
  region_t: scalarset(REGIONS);
  rate_t: scalarset(RATES);
  way_t: 0..WAYS-1;
  beat_t: 0..BEATS;
  hazard_index_t: 0..HAZARD_DEPTH-1;
  hazard_count_t: 0..HAZARD_DEPTH;
  rreq_count_t: 0..RREQ_DEPTH;
  trunk_count_t: 0..TRUNK_DEPTH;
  op_t: enum { READ, WRITE };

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

  eviction_t: record
    valid: boolean;
    region: region_t;
    fresh: boolean;
    sent: beat_t;
  end;

  slice_state_t: record
    lines: array [way_t] of line_t;
    replace: way_t;
    engine: engine_t;
    request: request_t;
    victim: way_t;
    eviction: eviction_t;
    hazard: array [hazard_index_t] of region_t;
    hazard_count: hazard_count_t;
    rreq_valid: boolean;
    rreq_region: region_t;
    fill_valid: boolean;
    fill_fresh: boolean;
    walk: way_t;
    flush_done: boolean;
  end;

  rreq_t: record
    slice: slice_t;
    region: region_t;
  end;

  beat_msg_t: record
    slice: slice_t;
    region: region_t;
    fresh: boolean;
    last: boolean;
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
  end;

var
  slices: array [slice_t] of slice_state_t;

  -- top
  flush_active: boolean;
  flush_req: array [slice_t] of boolean;
  rreq_queue: array [0..RREQ_DEPTH-1] of rreq_t;
  rreq_count: rreq_count_t;
  merge_locked: boolean;
  merge_owner: slice_t;
  trunk: array [0..TRUNK_DEPTH-1] of beat_msg_t;
  trunk_count: trunk_count_t;
  done_pending: array [slice_t] of hazard_count_t;

  -- L2, one line per region, regions numbered within their home slice
  memory: array [slice_t] of array [region_t] of boolean;
  l2_reads: array [slice_t] of l2_read_t;
  l2_burst: l2_burst_t;

-- Free a way and forget its contents
procedure clear_line(var line: line_t);
begin
  line.valid := false;
  undefine line.region;
  undefine line.rate;
  undefine line.dirty;
  undefine line.fresh;
end;

function hazard_match(slice: slice_state_t; region: region_t): boolean;
begin
  for i: hazard_index_t do
    if i < slice.hazard_count then
      if slice.hazard[i] = region then
        return true;
      end;
    end;
  end;
  return false;
end;

function can_evict(slice: slice_state_t): boolean;
begin
  return !slice.eviction.valid & slice.hazard_count < HAZARD_DEPTH;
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

-- Copy a dirty line into the eviction buffer
procedure start_eviction(var slice: slice_state_t; way: way_t);
begin
  assert can_evict(slice) "eviction started without room";
  slice.eviction.valid := true;
  slice.eviction.region := slice.lines[way].region;
  slice.eviction.fresh := slice.lines[way].fresh;
  slice.eviction.sent := 0;
  slice.hazard[slice.hazard_count] := slice.lines[way].region;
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
    slices[s].engine = FILL_GATE
    & !slices[s].rreq_valid
    & !hazard_match(slices[s], slices[s].request.region)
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
      end;
    end;
  end;

  rule "l2_wr_done"
    done_pending[s] > 0
  ==>
  begin
    alias slice: slices[s] do
      done_pending[s] := done_pending[s] - 1;
      if slice.hazard_count = 0 then
        error "l2_wr_done with no eviction in flight";
      end;
      for i: hazard_index_t do
        if i + 1 < slice.hazard_count then
          slice.hazard[i] := slice.hazard[i + 1];
        end;
      end;
      slice.hazard_count := slice.hazard_count - 1;
      undefine slice.hazard[slice.hazard_count];
    end;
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

-- Top: read-request arbiter
ruleset s: slice_t do
  rule "read arbiter grant"
    slices[s].rreq_valid & rreq_count < RREQ_DEPTH
  ==>
  begin
    rreq_queue[rreq_count].slice := s;
    rreq_queue[rreq_count].region := slices[s].rreq_region;
    rreq_count := rreq_count + 1;
    slices[s].rreq_valid := false;
    undefine slices[s].rreq_region;
  end;
end;

-- L2: read request accepted at the pin
rule "l2 read accept"
  rreq_count > 0
==>
var s: slice_t;
begin
  s := rreq_queue[0].slice;
  if l2_reads[s].valid then
    error "second read from one slice";
  end;
  l2_reads[s].valid := true;
  l2_reads[s].region := rreq_queue[0].region;
  l2_reads[s].old := memory[s][rreq_queue[0].region];
  for i: 0..RREQ_DEPTH-2 do
    if i + 1 < rreq_count then
      rreq_queue[i] := rreq_queue[i + 1];
    end;
  end;
  rreq_count := rreq_count - 1;
  undefine rreq_queue[rreq_count];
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
rule "l2 write accept"
  trunk_count > 0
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
  else
    l2_burst.open := true;
    l2_burst.slice := beat.slice;
    l2_burst.region := beat.region;
    l2_burst.beats := 0;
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
  end;
end;

startstate
begin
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
    done_pending[s] := 0;
    l2_reads[s].valid := false;
    for r: region_t do
      memory[s][r] := true;
    end;
  end;
  flush_active := false;
  rreq_count := 0;
  merge_locked := false;
  trunk_count := 0;
  l2_burst.open := false;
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
