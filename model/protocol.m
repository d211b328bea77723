-- Miss protocol of one bank: MSHRs, writeback buffer, PUB, miss arbiter,
-- fill and writeback paths, flush, and the fabric's three credit channels

const
  LINES: 3;
  WAYS: 2;
  MSHRS: 2;
  PUB_SLOTS: 5;
  UPDATES: 4;
  PIPE_DEPTH: 2;
  PEND_DEPTH: 2;
  REQ_CREDITS: 1;
  WB_CREDITS: 2;
  FILL_CREDITS: 2;
  FLUSHES: 1;
  RESETS: 1;

  -- Rules as the interface states them. Setting one to false brings back
  -- the fault that it fixes, so make can show each counterexample.
  HOLD_UNTIL_CREDIT: true;
  FLUSH_WAITS_CREDIT: true;
  VICTIM_IN_ORDER: true;
  FABRIC_PORT_RESET: true;
  WAY_FREE_FOR_EACH_LINE: true;
  RELEASE_AFTER_OLDER_DECIDED: true;
  INVALID_FIRST: true;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  mshr_t: 0..MSHRS-1;
  value_t: 0..UPDATES;
  seq_t: 0..UPDATES-1;
  count_t: 0..UPDATES;

  kind_t: enum { CROSSBAR, REPLAY };
  entry_t: record
    kind: kind_t;
    line: line_t;
    seq: seq_t;
    way: way_t;
  end;

  cache_t: record
    valid: boolean;
    tag: line_t;
    data: value_t;
  end;

  mshr_state_t: enum { FREE, VICTIM, REQUEST, ISSUED, FILLED };
  mshr_rec_t: record
    state: mshr_state_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    beats: 0..1;
  end;

  chain_state_t: enum { IDLE, WAITING, REPLAYING };
  chain_t: record
    state: chain_state_t;
    count: 0..UPDATES;
    entry: array [0..UPDATES-1] of seq_t;
  end;

  pend_t: record
    mshr: mshr_t;
    first: boolean;
    seq: seq_t;
  end;

  beat_t: record
    line: line_t;
    last: boolean;
    data: value_t;
  end;

  fill_beat_t: record
    mshr: mshr_t;
    last: boolean;
    data: value_t;
  end;

  fabric_fill_t: record
    busy: boolean;
    beats: 0..1;
    data: value_t;
  end;

  flush_t: enum { RUNNING, DRAINING, WALKING, WAITING_CREDITS };

var
  -- west side
  issued: array [line_t] of count_t;
  total: count_t;

  -- bank
  pipe: array [0..PIPE_DEPTH-1] of entry_t;
  pipe_count: 0..PIPE_DEPTH;
  cache: array [way_t] of cache_t;
  mshr: array [mshr_t] of mshr_rec_t;
  victim_queue: array [0..MSHRS-1] of mshr_t;
  victim_count: 0..MSHRS;
  wb_buffer_full: boolean;
  wb_buffer: beat_t;
  wb_buffer_beat: 0..1;

  -- pending-update buffer
  pend_queue: array [0..PEND_DEPTH-1] of pend_t;
  pend_count: 0..PEND_DEPTH;
  chain: array [mshr_t] of chain_t;
  pub_free: 0..PUB_SLOTS;

  -- top: miss arbiter, writeback path, fill buffer
  arbiter_full: boolean;
  arbiter_line: line_t;
  arbiter_mshr: mshr_t;
  wb_path_full: boolean;
  wb_path: beat_t;
  req_credit: 0..REQ_CREDITS;
  wb_credit: 0..WB_CREDITS;

  -- east wires and fabric
  req_mshr: array [0..REQ_CREDITS-1] of mshr_t;
  req_line: array [0..REQ_CREDITS-1] of line_t;
  req_count: 0..REQ_CREDITS;
  fill_queue: array [0..FILL_CREDITS-1] of fill_beat_t;
  fill_count: 0..FILL_CREDITS;
  fill_credit: 0..FILL_CREDITS;
  wb_queue: array [0..WB_CREDITS-1] of beat_t;
  wb_count: 0..WB_CREDITS;
  fabric: array [mshr_t] of fabric_fill_t;
  memory: array [line_t] of value_t;

  -- flush controller and resets
  flush: flush_t;
  flushes: 0..FLUSHES;
  resets: 0..RESETS;

-- Queries

function mshr_of(l: line_t): mshr_t;
begin
  for m: mshr_t do
    if mshr[m].state != FREE then
      if mshr[m].line = l then
        return m;
      endif;
    endif;
  endfor;
  error "no MSHR for line";
end;

function has_mshr(l: line_t): boolean;
begin
  for m: mshr_t do
    if mshr[m].state != FREE then
      if mshr[m].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function way_busy(w: way_t): boolean;
begin
  for m: mshr_t do
    if mshr[m].state != FREE then
      if mshr[m].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function hit_way(l: line_t): boolean;
begin
  for w: way_t do
    if cache[w].valid then
      if cache[w].tag = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function way_of(l: line_t): way_t;
begin
  for w: way_t do
    if cache[w].valid then
      if cache[w].tag = l then
        return w;
      endif;
    endif;
  endfor;
  error "line not cached";
end;

function free_mshrs(): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for m: mshr_t do
    if mshr[m].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !way_busy(w) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function crossbar_in_pipe(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = CROSSBAR then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Distinct lines among the crossbar updates in the pipeline and a new one
function lines_counted(l: line_t): 0..LINES;
var n: 0..LINES;
var seen: boolean;
begin
  n := 0;
  for k: line_t do
    seen := (k = l);
    for i: 0..PIPE_DEPTH-1 do
      if i < pipe_count then
        if pipe[i].kind = CROSSBAR & pipe[i].line = k then
          seen := true;
        endif;
      endif;
    endfor;
    if seen then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- PUB slots still owed by pends that the PUB has not yet counted
function pends_owed(): 0..2*PEND_DEPTH;
var n: 0..2*PEND_DEPTH;
begin
  n := 0;
  for i: 0..PEND_DEPTH-1 do
    if i < pend_count then
      if pend_queue[i].first then
        n := n + 2;
      else
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function used_slots(): 0..PUB_SLOTS+MSHRS;
var n: 0..PUB_SLOTS+MSHRS;
begin
  n := 0;
  for m: mshr_t do
    if chain[m].state != IDLE then
      n := n + chain[m].count + 1;
    endif;
  endfor;
  return n;
end;

function pend_in_flight(m: mshr_t): boolean;
begin
  for i: 0..PEND_DEPTH-1 do
    if i < pend_count then
      if pend_queue[i].mshr = m then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function decision_before_replay(m: mshr_t): boolean;
var older: boolean;
begin
  older := false;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = CROSSBAR then
        older := true;
      elsif pipe[i].line = mshr[m].line & older then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function writeback_held(l: line_t): boolean;
begin
  if wb_buffer_full then
    if wb_buffer.line = l then
      return true;
    endif;
  endif;
  if wb_path_full then
    if wb_path.line = l then
      return true;
    endif;
  endif;
  if HOLD_UNTIL_CREDIT then
    for i: 0..WB_CREDITS-1 do
      if i < wb_count then
        if wb_queue[i].line = l then
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

function quiescent(): boolean;
begin
  if pipe_count != 0 | pend_count != 0 | victim_count != 0 then
    return false;
  endif;
  if wb_buffer_full | wb_path_full | arbiter_full then
    return false;
  endif;
  if req_count != 0 | fill_count != 0 | wb_count != 0 then
    return false;
  endif;
  if flush != RUNNING then
    return false;
  endif;
  for m: mshr_t do
    if mshr[m].state != FREE | chain[m].state != IDLE | fabric[m].busy then
      return false;
    endif;
  endfor;
  return true;
end;

-- Updates

procedure apply(l: line_t; s: seq_t; w: way_t);
begin
  assert cache[w].valid & cache[w].tag = l "update applied to a way that does not hold its line";
  assert cache[w].data = s "update applied out of arrival order or onto a stale value";
  cache[w].data := s + 1;
end;

procedure push_pend(m: mshr_t; first: boolean; s: seq_t);
begin
  assert pend_count < PEND_DEPTH "pend queue model too small";
  pend_queue[pend_count].mshr := m;
  pend_queue[pend_count].first := first;
  pend_queue[pend_count].seq := s;
  pend_count := pend_count + 1;
end;

procedure pop_pipe();
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure clear_mshr(m: mshr_t);
begin
  undefine mshr[m];
  mshr[m].state := FREE;
end;

procedure clear_chain(m: mshr_t);
begin
  undefine chain[m];
  chain[m].state := IDLE;
  chain[m].count := 0;
end;

procedure clear_fabric(m: mshr_t);
begin
  undefine fabric[m];
  fabric[m].busy := false;
end;

procedure reset_engine();
begin
  pipe_count := 0;
  undefine pipe;
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  endfor;
  for m: mshr_t do
    clear_mshr(m);
    clear_chain(m);
  endfor;
  undefine victim_queue;
  victim_count := 0;
  wb_buffer_full := false;
  undefine wb_buffer;
  undefine wb_buffer_beat;
  undefine pend_queue;
  pend_count := 0;
  pub_free := PUB_SLOTS;
  arbiter_full := false;
  undefine arbiter_line;
  undefine arbiter_mshr;
  wb_path_full := false;
  undefine wb_path;
  req_credit := REQ_CREDITS;
  wb_credit := WB_CREDITS;
  flush := RUNNING;
end;

startstate
begin
  for l: line_t do
    issued[l] := 0;
    memory[l] := 0;
  endfor;
  total := 0;
  reset_engine();
  undefine req_mshr;
  undefine req_line;
  req_count := 0;
  undefine fill_queue;
  fill_count := 0;
  fill_credit := FILL_CREDITS;
  undefine wb_queue;
  wb_count := 0;
  for m: mshr_t do
    clear_fabric(m);
  endfor;
  flushes := 0;
  resets := 0;
end;

-- West pins to B0. Every crossbar update not yet decided counts as a
-- possible miss against MSHRs, PUB slots and ways.
ruleset l: line_t do
  rule "crossbar update"
    total < UPDATES & flush = RUNNING & pipe_count < PIPE_DEPTH
    & free_mshrs() >= crossbar_in_pipe() + 1
    & pub_free >= pends_owed() + 2 * crossbar_in_pipe() + 2
    & (WAY_FREE_FOR_EACH_LINE -> free_ways() >= lines_counted(l))
    & (!WAY_FREE_FOR_EACH_LINE -> free_ways() >= 1)
  ==>
  begin
    pipe[pipe_count].kind := CROSSBAR;
    pipe[pipe_count].line := l;
    pipe[pipe_count].seq := issued[l];
    pipe_count := pipe_count + 1;
    issued[l] := issued[l] + 1;
    total := total + 1;
  end;
endruleset;

-- Decision and write, in pipeline order
rule "replay applied"
  pipe_count > 0 & pipe[0].kind = REPLAY
==>
begin
  apply(pipe[0].line, pipe[0].seq, pipe[0].way);
  pop_pipe();
end;

-- The PUB takes a pend every cycle, so decisions that present a pend are
-- only scheduled while the model's pend queue has room.
rule "update pends"
  pend_count < PEND_DEPTH & pipe_count > 0 & pipe[0].kind = CROSSBAR & has_mshr(pipe[0].line)
==>
begin
  push_pend(mshr_of(pipe[0].line), false, pipe[0].seq);
  pop_pipe();
end;

rule "update hits"
  pipe_count > 0 & pipe[0].kind = CROSSBAR & !has_mshr(pipe[0].line) & hit_way(pipe[0].line)
==>
begin
  apply(pipe[0].line, pipe[0].seq, way_of(pipe[0].line));
  pop_pipe();
end;

-- The victim is the least recently used way without an MSHR, and an
-- invalid way is taken first. LRU order is left free here.
ruleset w: way_t do
  rule "update misses"
    pend_count < PEND_DEPTH & pipe_count > 0 & pipe[0].kind = CROSSBAR & !has_mshr(pipe[0].line) & !hit_way(pipe[0].line)
    & !way_busy(w)
    & (INVALID_FIRST & cache[w].valid -> !exists v: way_t do !way_busy(v) & !cache[v].valid endexists)
  ==>
  var m: mshr_t;
  begin
    assert free_mshrs() > 0 "miss waits for an MSHR after its decision";
    for k: mshr_t do
      if mshr[k].state = FREE then
        m := k;
      endif;
    endfor;
    mshr[m].line := pipe[0].line;
    mshr[m].way := w;
    mshr[m].beats := 0;
    if cache[w].valid then
      mshr[m].state := VICTIM;
      mshr[m].victim := cache[w].tag;
      victim_queue[victim_count] := m;
      victim_count := victim_count + 1;
      cache[w].valid := false;
      undefine cache[w].tag;
    else
      mshr[m].state := REQUEST;
      undefine cache[w];
      cache[w].valid := false;
    endif;
    push_pend(m, true, pipe[0].seq);
    pop_pipe();
  end;
endruleset;

procedure remove_victim(m: mshr_t);
var found: boolean;
begin
  found := false;
  for i: 0..MSHRS-1 do
    if i < victim_count then
      if victim_queue[i] = m then
        found := true;
      endif;
      if found & i + 1 < victim_count then
        victim_queue[i] := victim_queue[i+1];
      endif;
    endif;
  endfor;
  victim_count := victim_count - 1;
  undefine victim_queue[victim_count];
end;

-- Victim read into the writeback buffer
ruleset m: mshr_t do
  rule "victim read"
    mshr[m].state = VICTIM & !wb_buffer_full
    & (VICTIM_IN_ORDER -> victim_queue[0] = m)
  ==>
  var w: way_t;
  begin
    w := mshr[m].way;
    wb_buffer_full := true;
    wb_buffer.line := mshr[m].victim;
    wb_buffer.data := cache[w].data;
    wb_buffer.last := false;
    wb_buffer_beat := 0;
    undefine cache[w].data;
    mshr[m].state := REQUEST;
    undefine mshr[m].victim;
    remove_victim(m);
  end;
endruleset;

-- Bank miss port to the miss arbiter. The PUB appends a pend within
-- two cycles, far less than any request-to-fill time, so the request is
-- held here until the chain exists.
ruleset m: mshr_t do
  rule "miss taken by arbiter"
    mshr[m].state = REQUEST & !arbiter_full & chain[m].state != IDLE
  ==>
  begin
    arbiter_full := true;
    arbiter_line := mshr[m].line;
    arbiter_mshr := m;
    mshr[m].state := ISSUED;
  end;
endruleset;

rule "request sent"
  arbiter_full & req_credit > 0 & !writeback_held(arbiter_line)
==>
begin
  req_mshr[req_count] := arbiter_mshr;
  req_line[req_count] := arbiter_line;
  req_count := req_count + 1;
  req_credit := req_credit - 1;
  arbiter_full := false;
  undefine arbiter_line;
  undefine arbiter_mshr;
end;

-- Fabric takes a request, reads the line and returns the credit
rule "fabric takes request"
  req_count > 0
==>
var m: mshr_t;
begin
  m := req_mshr[0];
  assert !fabric[m].busy "second request with a tag still outstanding";
  fabric[m].busy := true;
  fabric[m].beats := 0;
  fabric[m].data := memory[req_line[0]];
  for i: 0..REQ_CREDITS-1 do
    if i + 1 < req_count then
      req_mshr[i] := req_mshr[i+1];
      req_line[i] := req_line[i+1];
    endif;
  endfor;
  undefine req_mshr[req_count-1];
  undefine req_line[req_count-1];
  req_count := req_count - 1;
  assert req_credit < REQ_CREDITS "request credit above its initial count";
  req_credit := req_credit + 1;
end;

-- Fill beats, which may interleave between tags
ruleset m: mshr_t do
  rule "fabric sends fill beat"
    fabric[m].busy & fill_credit > 0
  ==>
  begin
    fill_queue[fill_count].mshr := m;
    fill_queue[fill_count].last := (fabric[m].beats = 1);
    if fabric[m].beats = 1 then
      fill_queue[fill_count].data := fabric[m].data;
      clear_fabric(m);
    else
      fabric[m].beats := 1;
    endif;
    fill_count := fill_count + 1;
    fill_credit := fill_credit - 1;
  end;
endruleset;

-- Fill buffer to the bank. The vertex lives in words 8 to 15, so its
-- value rides on the last beat.
rule "fill beat written"
  fill_count > 0
==>
var m: mshr_t;
var w: way_t;
begin
  m := fill_queue[0].mshr;
  assert mshr[m].state = ISSUED "fill beat for an MSHR that has no request outstanding";
  w := mshr[m].way;
  if fill_queue[0].last then
    assert mshr[m].beats = 1 "last fill beat before the first";
    cache[w].valid := true;
    cache[w].tag := mshr[m].line;
    cache[w].data := fill_queue[0].data;
    mshr[m].state := FILLED;
    undefine mshr[m].beats;
    assert chain[m].state = WAITING "fill done for a chain that is not waiting";
    chain[m].state := REPLAYING;
  else
    assert mshr[m].beats = 0 "first fill beat twice";
    mshr[m].beats := 1;
  endif;
  for i: 0..FILL_CREDITS-2 do
    fill_queue[i] := fill_queue[i+1];
  endfor;
  undefine fill_queue[FILL_CREDITS-1];
  fill_count := fill_count - 1;
  assert fill_credit < FILL_CREDITS "fill credit above its initial count";
  fill_credit := fill_credit + 1;
end;

-- PUB appends pends in order
rule "pend appended"
  pend_count > 0
==>
var m: mshr_t;
begin
  m := pend_queue[0].mshr;
  if pend_queue[0].first then
    assert chain[m].state = IDLE "first pend for a chain in use";
    assert pub_free >= 2 "PUB overflow";
    chain[m].state := WAITING;
    chain[m].count := 1;
    chain[m].entry[0] := pend_queue[0].seq;
    pub_free := pub_free - 2;
  else
    assert chain[m].state != IDLE "pend for a released MSHR";
    assert pub_free >= 1 "PUB overflow";
    chain[m].entry[chain[m].count] := pend_queue[0].seq;
    chain[m].count := chain[m].count + 1;
    pub_free := pub_free - 1;
  endif;
  for i: 0..PEND_DEPTH-2 do
    pend_queue[i] := pend_queue[i+1];
  endfor;
  undefine pend_queue[PEND_DEPTH-1];
  pend_count := pend_count - 1;
end;

-- Replays take the replay port ahead of crossbar updates
ruleset m: mshr_t do
  rule "replay sent"
    chain[m].state = REPLAYING & chain[m].count > 0 & pipe_count < PIPE_DEPTH
  ==>
  begin
    assert mshr[m].state = FILLED "replay for an MSHR without its line";
    pipe[pipe_count].kind := REPLAY;
    pipe[pipe_count].line := mshr[m].line;
    pipe[pipe_count].seq := chain[m].entry[0];
    pipe[pipe_count].way := mshr[m].way;
    pipe_count := pipe_count + 1;
    for i: 0..UPDATES-2 do
      if i + 1 < chain[m].count then
        chain[m].entry[i] := chain[m].entry[i+1];
      endif;
    endfor;
    undefine chain[m].entry[chain[m].count-1];
    chain[m].count := chain[m].count - 1;
    pub_free := pub_free + 1;
  end;
endruleset;

-- rpl_empty and its answer. A pend that the PUB has not yet taken was
-- presented in the cycle of rpl_empty_valid or later, so the answer is 0.
-- The release waits until every update older than the last replay has
-- decided. Such an update would otherwise hit the line ahead of the
-- replay, or take the released way as its victim under the replay.
ruleset m: mshr_t do
  rule "empty answered"
    chain[m].state = REPLAYING & chain[m].count = 0
  ==>
  begin
    assert mshr[m].state = FILLED "empty chain for an MSHR without its line";
    if !pend_in_flight(m) & (RELEASE_AFTER_OLDER_DECIDED -> !decision_before_replay(m)) then
      clear_mshr(m);
      clear_chain(m);
      pub_free := pub_free + 1;
    endif;
  end;
endruleset;

-- Writeback buffer to the top's writeback path, one beat at a time
rule "writeback beat taken"
  wb_buffer_full & !wb_path_full
==>
begin
  wb_path_full := true;
  wb_path.line := wb_buffer.line;
  wb_path.last := (wb_buffer_beat = 1);
  if wb_buffer_beat = 1 then
    wb_path.data := wb_buffer.data;
    wb_buffer_full := false;
    undefine wb_buffer;
    undefine wb_buffer_beat;
  else
    wb_buffer_beat := 1;
  endif;
end;

rule "writeback beat sent"
  wb_path_full & wb_credit > 0
==>
begin
  wb_queue[wb_count] := wb_path;
  wb_count := wb_count + 1;
  wb_credit := wb_credit - 1;
  wb_path_full := false;
  undefine wb_path;
end;

-- A writeback credit means the beat is visible to later requests
rule "fabric writes beat"
  wb_count > 0
==>
begin
  if wb_queue[0].last then
    memory[wb_queue[0].line] := wb_queue[0].data;
  endif;
  for i: 0..WB_CREDITS-2 do
    wb_queue[i] := wb_queue[i+1];
  endfor;
  undefine wb_queue[WB_CREDITS-1];
  wb_count := wb_count - 1;
  assert wb_credit < WB_CREDITS "writeback credit above its initial count";
  wb_credit := wb_credit + 1;
end;

-- Flush
rule "flush started"
  flush = RUNNING & flushes < FLUSHES
==>
begin
  flush := DRAINING;
  flushes := flushes + 1;
end;

rule "flush drained"
  flush = DRAINING & pipe_count = 0 & pend_count = 0 & !wb_buffer_full
  & forall m: mshr_t do mshr[m].state = FREE & chain[m].state = IDLE endforall
==>
begin
  flush := WALKING;
end;

ruleset w: way_t do
  rule "flush reads line"
    flush = WALKING & cache[w].valid & !wb_buffer_full
  ==>
  begin
    wb_buffer_full := true;
    wb_buffer.line := cache[w].tag;
    wb_buffer.data := cache[w].data;
    wb_buffer.last := false;
    wb_buffer_beat := 0;
    undefine cache[w];
    cache[w].valid := false;
  end;
endruleset;

rule "bank flush done"
  flush = WALKING & !wb_buffer_full
  & forall w: way_t do !cache[w].valid endforall
==>
begin
  flush := WAITING_CREDITS;
end;

rule "flush done"
  flush = WAITING_CREDITS & !wb_path_full & (FLUSH_WAITS_CREDIT -> wb_count = 0)
==>
begin
  for l: line_t do
    assert memory[l] = issued[l] "flush done before memory holds every update";
  endfor;
  flush := RUNNING;
end;

-- Core reset, which also resets the fabric's port. Beats already in the
-- fabric are written, since the fabric finishes its port reset first.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_engine();
  while wb_count > 0 do
    if wb_queue[0].last then
      memory[wb_queue[0].line] := wb_queue[0].data;
    endif;
    for i: 0..WB_CREDITS-2 do
      wb_queue[i] := wb_queue[i+1];
    endfor;
    undefine wb_queue[WB_CREDITS-1];
    wb_count := wb_count - 1;
  endwhile;
  if FABRIC_PORT_RESET then
    undefine req_mshr;
    undefine req_line;
    req_count := 0;
    undefine fill_queue;
    fill_count := 0;
    fill_credit := FILL_CREDITS;
    for m: mshr_t do
      clear_fabric(m);
    endfor;
  endif;
  for l: line_t do
    issued[l] := memory[l];
  endfor;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- Properties

invariant "one MSHR per line"
  forall a: mshr_t do forall b: mshr_t do
    (a != b & mshr[a].state != FREE & mshr[b].state != FREE)
    -> (mshr[a].line != mshr[b].line & mshr[a].way != mshr[b].way)
  endforall endforall;

invariant "a way holds one line"
  forall a: way_t do forall b: way_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].tag != cache[b].tag
  endforall endforall;

invariant "no valid copy while the line is missing"
  forall m: mshr_t do
    (mshr[m].state != FREE & mshr[m].state != FILLED)
    -> (!cache[mshr[m].way].valid & !hit_way(mshr[m].line))
  endforall;

invariant "PUB never overflows"
  pends_owed() <= pub_free;

invariant "PUB slots accounted"
  pub_free + used_slots() = PUB_SLOTS;

invariant "every update reduced at rest"
  quiescent() ->
    forall l: line_t do
      (hit_way(l) -> cache[way_of(l)].data = issued[l])
      & (!hit_way(l) -> memory[l] = issued[l])
    endforall;

liveness "all updates taken and reduced"
  quiescent() & total = UPDATES;
