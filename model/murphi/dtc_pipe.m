-- Depth-tile cache slice pipeline

const
  WAYS: 2;
  REGIONS: 2;
  RATES: 2;
  VALUES: 2;
  INQ_DEPTH: 2;
  OUTQ_DEPTH: 2;
  HAZARD_DEPTH: 2;
  ROWS: 4;
  BEATS: 8;
  -- reads in flight: input queue, replay, SRAM stage, SRAM output, output queue
  MAX_READS: INQ_DEPTH + OUTQ_DEPTH + 3;

type
  region_t: scalarset(REGIONS);
  rate_t: scalarset(RATES);
  way_t: 0..WAYS-1;
  value_t: scalarset(VALUES);
  op_t: enum { READ, WRITE };
  ahead_t: 0..MAX_READS;
  inq_count_t: 0..INQ_DEPTH;
  outq_count_t: 0..OUTQ_DEPTH;
  hazard_count_t: 0..HAZARD_DEPTH;
  row_t: 0..ROWS;
  beat_t: 0..BEATS;

  -- A read carries the value it must return and the number of reads ahead of it.
  request_t: record
    op: op_t;
    region: region_t;
    rate: rate_t;
    value: value_t;
    ahead: ahead_t;
  end;

  tag_t: record
    valid: boolean;
    region: region_t;
    rate: rate_t;
    dirty: boolean;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    way: way_t;
    value: value_t;
    ahead: ahead_t;
  end;

  miss_state_t: enum {
    NONE,
    VICTIM_WAIT,
    VICTIM_READ,
    FILL_GATE,
    FILL_WAIT,
    TAG_WRITE,
    REPLAY
  };

  miss_t: record
    state: miss_state_t;
    way: way_t;
    victim_region: region_t;
    beats: beat_t;
    rows: row_t;
    data: value_t;
  end;

  eviction_t: record
    valid: boolean;
    way: way_t;
    region: region_t;
    data: value_t;
    rows: row_t;
    sent: beat_t;
  end;

  burst_t: record
    region: region_t;
    data: value_t;
  end;

var
  -- top: credits
  credits: inq_count_t;
  credit_return: boolean;

  -- slice: input queue
  inq: array [0..INQ_DEPTH-1] of request_t;
  inq_count: inq_count_t;

  -- slice: tag array, one set
  tags: array [way_t] of tag_t;
  replace: way_t;

  -- slice: SRAM stage, SRAM output and output queue
  sram: array [way_t] of value_t;
  sram_stage: stage_t;
  sram_out: stage_t;
  outq: array [0..OUTQ_DEPTH-1] of ahead_t;
  outq_count: outq_count_t;

  -- slice: miss engine
  miss: miss_t;
  replay: request_t;
  eviction: eviction_t;
  hazard_count: hazard_count_t;
  wr_pending: boolean;
  rreq_valid: boolean;
  rreq_region: region_t;

  -- top: l2_wr_pending registered twice on its way to the L2 port
  pending_seen: array [0..1] of boolean;

  -- L2 and the top write path
  memory: array [region_t] of value_t;
  fill_active: boolean;
  bursts: array [0..HAZARD_DEPTH-1] of burst_t;
  burst_count: hazard_count_t;
  done_next: boolean;

  -- reference
  golden: array [region_t] of value_t;
  reads_open: ahead_t;

function find_way(request: request_t; var way: way_t): boolean;
begin
  for w: way_t do
    if tags[w].valid then
      if tags[w].region = request.region & tags[w].rate = request.rate then
        way := w;
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_of(request: request_t): way_t;
begin
  -- same region at another rate
  for w: way_t do
    if tags[w].valid then
      if tags[w].region = request.region then
        return w;
      end;
    end;
  end;

  -- then an empty way, then the replacement way
  for w: way_t do
    if !tags[w].valid then
      return w;
    end;
  end;
  return replace;
end;

procedure clear_tag(way: way_t);
begin
  tags[way].valid := false;
  undefine tags[way].region;
  undefine tags[way].rate;
  undefine tags[way].dirty;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.way;
  undefine stage.value;
  undefine stage.ahead;
end;

-- Count down the reads ahead after a response leaves
procedure retire_read();
begin
  for i: 0..INQ_DEPTH-1 do
    if i < inq_count then
      if inq[i].op = READ then
        inq[i].ahead := inq[i].ahead - 1;
      end;
    end;
  end;
  if miss.state != NONE then
    if replay.op = READ then
      replay.ahead := replay.ahead - 1;
    end;
  end;
  if sram_stage.valid then
    if sram_stage.op = READ then
      sram_stage.ahead := sram_stage.ahead - 1;
    end;
  end;
  if sram_out.valid then
    sram_out.ahead := sram_out.ahead - 1;
  end;
  for i: 0..OUTQ_DEPTH-1 do
    if i < outq_count then
      outq[i] := outq[i] - 1;
    end;
  end;
  reads_open := reads_open - 1;
end;

-- One clock edge
procedure clock(issue: boolean; request: request_t;
                rsp_ready: boolean; rreq_ready: boolean;
                fill_beat: boolean; land: boolean);
var
  pop: boolean;
  sram_out_read: boolean;
  sram_advance: boolean;
  tag_from_replay: boolean;
  tag_from_inq: boolean;
  tag_advance: boolean;
  credit_in: boolean;
  victim_start: boolean;
  victim_row: boolean;
  fill_request: boolean;
  rreq_accept: boolean;
  fill_row: boolean;
  tag_write: boolean;
  write_beat: boolean;
  land_now: boolean;
  done_now: boolean;
  pending_now: boolean;
  hit: boolean;
  way: way_t;
  entry: request_t;
  room: 0..OUTQ_DEPTH + 2;
begin
  -- decide every move of this cycle from the present registers
  pop := rsp_ready & outq_count > 0;
  sram_out_read := sram_out.valid;

  -- A read enters the SRAM only if the output queue has room for it and for
  -- the read now leaving the SRAM, so a read is never dropped when rsp_ready
  -- stays low.
  room := outq_count + (sram_out_read ? 1 : 0) + 1;
  if pop then
    room := room - 1;
  end;
  sram_advance := false;
  if sram_stage.valid then
    sram_advance := sram_stage.op = WRITE | room <= OUTQ_DEPTH;
  end;
  tag_advance := !sram_stage.valid | sram_advance;
  tag_from_replay := miss.state = REPLAY;
  tag_from_inq := miss.state = NONE & inq_count > 0;
  credit_in := credit_return;

  victim_start := miss.state = VICTIM_WAIT & !eviction.valid & hazard_count < HAZARD_DEPTH;
  victim_row := miss.state = VICTIM_READ & !sram_stage.valid;
  fill_request := miss.state = FILL_GATE & !rreq_valid;
  rreq_accept := rreq_valid & rreq_ready & !pending_seen[1];
  fill_row := false;
  tag_write := false;
  if miss.state = FILL_WAIT then
    fill_row := miss.rows < miss.beats / 2;
    tag_write := miss.rows = ROWS;
  end;
  write_beat := false;
  if eviction.valid then
    write_beat := eviction.rows = ROWS;
  end;
  land_now := land & burst_count > 0;
  done_now := done_next;
  pending_now := hazard_count > 0;

  -- output queue
  if pop then
    if outq[0] != 0 then
      error "order: response leaves ahead of an older read";
    end;
    for i: 0..OUTQ_DEPTH-2 do
      if i + 1 < outq_count then
        outq[i] := outq[i + 1];
      end;
    end;
    outq_count := outq_count - 1;
    undefine outq[outq_count];
    retire_read();
  end;
  if sram_out_read then
    if outq_count = OUTQ_DEPTH then
      error "output queue overflow";
    end;
    outq[outq_count] := sram_out.ahead;
    outq_count := outq_count + 1;
  end;

  -- SRAM access
  if sram_advance then
    if sram_stage.op = WRITE then
      sram[sram_stage.way] := sram_stage.value;
      clear_stage(sram_out);
    else
      if sram[sram_stage.way] != sram_stage.value then
        error "data: read returns a stale value";
      end;
      sram_out.valid := true;
      sram_out.ahead := sram_stage.ahead;
    end;
    clear_stage(sram_stage);
  else
    clear_stage(sram_out);
  end;

  -- tag stage: lookup, way select, format-miss detect and replacement update
  credit_return := false;
  if tag_advance & (tag_from_replay | tag_from_inq) then
    if tag_from_replay then
      entry := replay;
    else
      entry := inq[0];
      for i: 0..INQ_DEPTH-2 do
        if i + 1 < inq_count then
          inq[i] := inq[i + 1];
        end;
      end;
      inq_count := inq_count - 1;
      undefine inq[inq_count];
      credit_return := true;
    end;

    hit := find_way(entry, way);
    if hit then
      replace := (way + 1) % WAYS;
      if entry.op = WRITE then
        tags[way].dirty := true;
      end;
      sram_stage.valid := true;
      sram_stage.op := entry.op;
      sram_stage.way := way;
      sram_stage.value := entry.value;
      if entry.op = READ then
        sram_stage.ahead := entry.ahead;
      end;
      if tag_from_replay then
        miss.state := NONE;
        undefine miss.way;
        undefine replay;
      end;
    else
      if tag_from_replay then
        error "replay misses after its fill";
      end;
      replay := entry;
      miss.way := victim_of(entry);
      miss.state := FILL_GATE;
      if tags[miss.way].valid then
        if tags[miss.way].dirty then
          miss.state := VICTIM_WAIT;
          miss.victim_region := tags[miss.way].region;
        else
          undefine sram[miss.way];
        end;
      end;
      clear_tag(miss.way);
    end;
  end;

  -- victim read, four SRAM cycles into the eviction buffer
  if victim_start then
    eviction.valid := true;
    eviction.way := miss.way;
    eviction.region := miss.victim_region;
    eviction.rows := 0;
    eviction.sent := 0;
    hazard_count := hazard_count + 1;
    undefine miss.victim_region;
    miss.state := VICTIM_READ;
  end;
  if victim_row then
    if eviction.rows = 0 then
      eviction.data := sram[miss.way];
    end;
    eviction.rows := eviction.rows + 1;
    if eviction.rows = ROWS then
      undefine sram[miss.way];
      undefine eviction.way;
      miss.state := FILL_GATE;
    end;
  end;

  -- eviction: eight write beats to the top
  if write_beat then
    if eviction.sent = 0 & !pending_seen[1] then
      error "l2: write burst leaves the slice before the L2 port sees l2_wr_pending";
    end;
    eviction.sent := eviction.sent + 1;
    if eviction.sent = BEATS then
      bursts[burst_count].region := eviction.region;
      bursts[burst_count].data := eviction.data;
      burst_count := burst_count + 1;
      eviction.valid := false;
      undefine eviction.region;
      undefine eviction.data;
      undefine eviction.rows;
      undefine eviction.sent;
    end;
  end;

  -- top: last beat accepted at the L2 pin, l2_wr_done a cycle later
  if done_now then
    if hazard_count = 0 then
      error "l2_wr_done with no eviction in flight";
    end;
    hazard_count := hazard_count - 1;
  end;
  done_next := land_now;
  if land_now then
    memory[bursts[0].region] := bursts[0].data;
    for i: 0..HAZARD_DEPTH-2 do
      if i + 1 < burst_count then
        bursts[i] := bursts[i + 1];
      end;
    end;
    burst_count := burst_count - 1;
    undefine bursts[burst_count];
  end;

  -- fill: read request right after the victim read
  if fill_request then
    rreq_valid := true;
    rreq_region := replay.region;
    miss.state := FILL_WAIT;
    miss.beats := 0;
    miss.rows := 0;
  end;

  -- L2: data as of the read's acceptance, eight beats
  if fill_beat then
    if miss.state != FILL_WAIT | miss.beats = BEATS then
      error "fill beat that the slice does not expect";
    end;
    miss.beats := miss.beats + 1;
    if miss.beats = BEATS then
      fill_active := false;
    end;
  end;
  if rreq_accept then
    if fill_active then
      error "second read from one slice";
    end;
    if eviction.valid | burst_count > 0 then
      error "data: fill read reaches the L2 before an eviction of its slice";
    end;
    fill_active := true;
    miss.data := memory[rreq_region];
    rreq_valid := false;
    undefine rreq_region;
  end;

  -- fill: two beats make one row write, then the tag write
  if fill_row then
    if eviction.valid then
      if eviction.rows < ROWS & eviction.way = miss.way then
        error "data: fill row written before the victim was read";
      end;
    end;
    miss.rows := miss.rows + 1;
  end;
  if tag_write then
    tags[miss.way].valid := true;
    tags[miss.way].region := replay.region;
    tags[miss.way].rate := replay.rate;
    tags[miss.way].dirty := false;
    sram[miss.way] := miss.data;
    undefine miss.beats;
    undefine miss.rows;
    undefine miss.data;
    miss.state := REPLAY;
  end;

  -- top: l2_wr_pending from the slice's port register through two more
  pending_seen[1] := pending_seen[0];
  pending_seen[0] := wr_pending;
  wr_pending := pending_now;

  -- top: credit counter and a new request
  if credit_in then
    credits := credits + 1;
  end;
  if issue then
    if inq_count = INQ_DEPTH then
      error "input queue overflow";
    end;
    credits := credits - 1;
    inq[inq_count] := request;
    if request.op = READ then
      inq[inq_count].value := golden[request.region];
      inq[inq_count].ahead := reads_open;
      reads_open := reads_open + 1;
    else
      golden[request.region] := request.value;
      undefine inq[inq_count].ahead;
    end;
    inq_count := inq_count + 1;
  end;
end;

-- Drop input choices that change nothing. The top takes every write beat, and
-- the L2 sends the eight beats of a fill back to back after a free delay.
function inputs_apply(rsp_ready: boolean; rreq_ready: boolean;
                      fill_beat: boolean; land: boolean): boolean;
begin
  if !rsp_ready & outq_count = 0 then
    return false;
  end;
  if !rreq_ready & (!rreq_valid | pending_seen[1]) then
    return false;
  end;
  if fill_beat & !fill_active then
    return false;
  end;
  if !fill_beat & fill_active then
    if miss.beats > 0 then
      return false;
    end;
  end;
  if land & burst_count = 0 then
    return false;
  end;
  return true;
end;

-- Clock edges, with and without a new request
ruleset rsp_ready: boolean; rreq_ready: boolean; fill_beat: boolean; land: boolean do

  rule "cycle"
    inputs_apply(rsp_ready, rreq_ready, fill_beat, land)
  ==>
  var request: request_t;
  begin
    request.op := READ;
    clock(false, request, rsp_ready, rreq_ready, fill_beat, land);
  end;

  ruleset region: region_t; rate: rate_t do
    rule "cycle with read"
      credits > 0
      & inputs_apply(rsp_ready, rreq_ready, fill_beat, land)
    ==>
    var request: request_t;
    begin
      request.op := READ;
      request.region := region;
      request.rate := rate;
      clock(true, request, rsp_ready, rreq_ready, fill_beat, land);
    end;

    ruleset value: value_t do
      rule "cycle with write"
        credits > 0
        & inputs_apply(rsp_ready, rreq_ready, fill_beat, land)
      ==>
      var request: request_t;
      begin
        request.op := WRITE;
        request.region := region;
        request.rate := rate;
        request.value := value;
        clock(true, request, rsp_ready, rreq_ready, fill_beat, land);
      end;
    end;
  end;
end;

ruleset initial: value_t do
startstate
begin
  credits := INQ_DEPTH;
  credit_return := false;
  inq_count := 0;
  for w: way_t do
    clear_tag(w);
  end;
  replace := 0;
  clear_stage(sram_stage);
  clear_stage(sram_out);
  outq_count := 0;
  miss.state := NONE;
  eviction.valid := false;
  hazard_count := 0;
  wr_pending := false;
  pending_seen[0] := false;
  pending_seen[1] := false;
  rreq_valid := false;
  fill_active := false;
  burst_count := 0;
  done_next := false;
  reads_open := 0;
  for r: region_t do
    memory[r] := initial;
    golden[r] := initial;
  end;
end;
end;

-- Ownership
invariant "ownership: a region in at most one line at one rate"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & tags[w1].valid & tags[w2].valid) -> tags[w1].region != tags[w2].region
  end end;

-- Credits
invariant "credits: counter, returns in flight and queue entries add up"
  credits + inq_count + (credit_return ? 1 : 0) = INQ_DEPTH;
