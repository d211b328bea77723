-- Bank pipeline B0 to B10, cycle by cycle, with the PUB's replay and
-- release timing. One rule firing is one clock cycle.

const
  LINES: 3;
  VERTICES: 4;
  WAYS: 2;
  MSHRS: 2;
  PUB_SLOTS: 5;
  UPDATES: 4;
  STAGES: 12;

  -- Stalls, bypasses and timing rules. Setting one to false removes it,
  -- so make can show the fault that it prevents.
  SAME_VERTEX_SPACING: true;
  FORWARD_B9_B10: true;
  BYPASS_ALLOCATIONS: true;
  BYPASS_RELEASE: true;
  VICTIM_WAITS_FOR_WRITES: true;
  OWN_VICTIM_WAITS_FOR_WRITES: true;
  FILL_BUBBLE: true;
  ANSWER_SEES_B0: true;
  ANSWER_SEES_B2: true;
  PEND_FREE_HISTORY: true;

type
  line_t: 0..LINES-1;
  slot_t: 0..1;
  vertex_t: 0..VERTICES-1;
  offer_t: 0..VERTICES;
  way_t: 0..WAYS-1;
  mshr_t: 0..MSHRS-1;
  pick_t: 0..MSHRS;
  value_t: 0..UPDATES;
  seq_t: 0..UPDATES-1;
  cost_t: 0..2;

  kind_t: enum { CROSSBAR, REPLAY };
  decision_t: enum { UNDECIDED, HIT, PEND, MISS };

  -- stage[0] is the crossbar output register, stage[k+1] is Bk
  stage_t: record
    full: boolean;
    kind: kind_t;
    vertex: vertex_t;
    seq: seq_t;
    decision: decision_t;
    mshr: mshr_t;
    way: way_t;
    victim_valid: boolean;
    victim_line: line_t;
    value: value_t;
  end;

  -- B1 lookup, registered for the B2 decision
  lookup_t: record
    mshr_match: boolean;
    mshr: mshr_t;
    tag_hit: boolean;
    way: way_t;
    valid: array [way_t] of boolean;
    busy: array [way_t] of boolean;
    lru: way_t;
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
  chain_entry_t: record
    vertex: vertex_t;
    seq: seq_t;
  end;
  chain_t: record
    state: chain_state_t;
    count: 0..UPDATES;
    entry: array [0..UPDATES-1] of chain_entry_t;
    answer_due: boolean;
    waited: boolean;
  end;

var
  issued: array [vertex_t] of value_t;
  total: 0..UPDATES;

  stage: array [0..STAGES-1] of stage_t;
  lookup: lookup_t;

  tag_valid: array [way_t] of boolean;
  tag: array [way_t] of line_t;
  lru: way_t;
  data: array [way_t] of array [slot_t] of value_t;
  mshr: array [mshr_t] of mshr_rec_t;
  victim_queue: array [0..MSHRS-1] of mshr_t;
  victim_count: 0..MSHRS;
  wb_full: boolean;
  wb_line: line_t;
  wb_data: array [slot_t] of value_t;
  memory: array [line_t] of array [slot_t] of value_t;

  chain: array [mshr_t] of chain_t;
  pub_free: 0..PUB_SLOTS;
  cost_1: cost_t;
  cost_2: cost_t;
  answer_valid: boolean;
  answer_mshr: mshr_t;
  answer_ok: boolean;
  release_valid: boolean;
  release_way: way_t;
  release_mshr: mshr_t;

-- Vertices: two in line 0 (words 0 and 8), one in each other line

function line_of(v: vertex_t): line_t;
begin
  if v <= 1 then
    return 0;
  else
    return v - 1;
  endif;
end;

function slot_of(v: vertex_t): slot_t;
begin
  if v = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function writes(k: 0..STAGES-1): boolean;
begin
  if !stage[k].full then
    return false;
  endif;
  return stage[k].decision = HIT;
end;

function mshr_busy(w: way_t): boolean;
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

-- Crossbar updates in B0 to B2 that have not yet decided
function undecided(): 0..3;
var n: 0..3;
begin
  n := 0;
  for k: 1..3 do
    if stage[k].full then
      if stage[k].kind = CROSSBAR then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function allocating(): boolean;
begin
  if stage[4].full then
    return stage[4].decision = MISS;
  endif;
  return false;
end;

function pend_cost(): cost_t;
begin
  if stage[4].full then
    if stage[4].decision = MISS then
      return 2;
    elsif stage[4].decision = PEND then
      return 1;
    endif;
  endif;
  return 0;
end;

function admissible(l: line_t): boolean;
var free_mshrs: 0..MSHRS;
var free_ways: 0..WAYS;
var lines: 0..LINES;
var seen: boolean;
var slots: 0..PUB_SLOTS + 4;
var owed: 0..12;
begin
  free_mshrs := 0;
  for m: mshr_t do
    if mshr[m].state = FREE then
      if !(allocating() & stage[4].mshr = m) then
        free_mshrs := free_mshrs + 1;
      endif;
    endif;
  endfor;
  if free_mshrs < undecided() + 1 then
    return false;
  endif;

  free_ways := 0;
  for w: way_t do
    if !mshr_busy(w) & !(allocating() & stage[4].way = w) then
      free_ways := free_ways + 1;
    endif;
  endfor;
  lines := 0;
  for k: line_t do
    seen := (k = l);
    for s: 1..3 do
      if stage[s].full then
        if stage[s].kind = CROSSBAR & line_of(stage[s].vertex) = k then
          seen := true;
        endif;
      endif;
    endfor;
    if seen then
      lines := lines + 1;
    endif;
  endfor;
  if free_ways < lines then
    return false;
  endif;

  -- pend_free counts pends of cycle t-3 and earlier
  slots := pub_free + cost_1 + cost_2;
  owed := pend_cost() + 2 * undecided() + 2;
  if PEND_FREE_HISTORY then
    owed := owed + cost_1 + cost_2;
  endif;
  return slots >= owed;
end;

function may_signal(k: mshr_t): boolean;
begin
  return chain[k].state = REPLAYING & chain[k].count = 0 & !chain[k].answer_due;
end;

function quiescent(): boolean;
begin
  for k: 0..STAGES-1 do
    if stage[k].full then
      return false;
    endif;
  endfor;
  for m: mshr_t do
    if mshr[m].state != FREE | chain[m].state != IDLE then
      return false;
    endif;
  endfor;
  return !wb_full & !answer_valid & cost_1 = 0 & cost_2 = 0;
end;

procedure clear_stage(k: 0..STAGES-1);
begin
  undefine stage[k];
  stage[k].full := false;
end;

startstate
begin
  for v: vertex_t do
    issued[v] := 0;
  endfor;
  total := 0;
  for k: 0..STAGES-1 do
    clear_stage(k);
  endfor;
  undefine lookup;
  for w: way_t do
    tag_valid[w] := false;
    undefine tag[w];
    undefine data[w];
  endfor;
  lru := 0;
  for m: mshr_t do
    undefine mshr[m];
    mshr[m].state := FREE;
    undefine chain[m];
    chain[m].state := IDLE;
    chain[m].count := 0;
    chain[m].answer_due := false;
    chain[m].waited := false;
  endfor;
  undefine victim_queue;
  victim_count := 0;
  wb_full := false;
  undefine wb_line;
  undefine wb_data;
  for l: line_t do
    for s: slot_t do
      memory[l][s] := 0;
    endfor;
  endfor;
  pub_free := PUB_SLOTS;
  cost_1 := 0;
  cost_2 := 0;
  answer_valid := false;
  undefine answer_mshr;
  undefine answer_ok;
  release_valid := false;
  undefine release_way;
  undefine release_mshr;
end;

-- One clock cycle. The crossbar may offer an update, the fabric may offer
-- a fill beat for one MSHR, the writeback path may drain the buffer, and
-- the PUB may signal an empty chain.
ruleset offer: offer_t do
ruleset fill_pick: pick_t do
ruleset drain: boolean do
ruleset signal: boolean do
rule "clock"
  (offer = VERTICES | total < UPDATES)
  & (fill_pick = MSHRS | mshr[fill_pick].state = ISSUED)
  & (drain -> wb_full)
  & (signal -> exists k: mshr_t do may_signal(k) & !chain[k].waited endexists)
==>
var view: lookup_t;
var d: decision_t;
var dm: mshr_t;
var dw: way_t;
var found: boolean;
var l: line_t;
var w: way_t;
var m: mshr_t;
var operand: value_t;
var read_value: value_t;
var present: boolean;
var present_mshr: mshr_t;
var present_first: boolean;
var victim_go: boolean;
var victim_mshr: mshr_t;
var own_read: boolean;
var fill_go: boolean;
var fill_done: boolean;
var empty_go: boolean;
var empty_mshr: mshr_t;
var ok: boolean;
var replay_go: boolean;
var replay_mshr: mshr_t;
var stall: boolean;
var next_cost: cost_t;
var next_lookup: lookup_t;
var admit: boolean;
var skipped: array [mshr_t] of boolean;
var dvalid: boolean;
var dline: line_t;
begin
  -- B2 decision, with allocations in B3 and B4 and a release of the
  -- previous cycle bypassed onto the B1 lookup
  d := UNDECIDED;
  if stage[3].full then
    if stage[3].kind = REPLAY then
      d := HIT;
      dw := lookup.way;
      dm := stage[3].mshr;
    else
      view := lookup;
      if BYPASS_RELEASE & release_valid then
        if view.mshr_match & view.mshr = release_mshr then
          view.mshr_match := false;
          undefine view.mshr;
        endif;
        view.busy[release_way] := false;
      endif;
      if BYPASS_ALLOCATIONS then
        for s: 0..1 do
          -- stage[5] is B4, older than stage[4] (B3)
          if stage[5 - s].full then
            if stage[5 - s].decision = MISS then
              if line_of(stage[5 - s].vertex) = line_of(stage[3].vertex) then
                view.mshr_match := true;
                view.mshr := stage[5 - s].mshr;
              endif;
              view.busy[stage[5 - s].way] := true;
              view.valid[stage[5 - s].way] := false;
              if view.tag_hit & view.way = stage[5 - s].way then
                view.tag_hit := false;
                undefine view.way;
              endif;
            endif;
          endif;
        endfor;
      endif;
      for s: 0..1 do
        if writes(5 - s) then
          view.lru := (stage[5 - s].way + 1) % WAYS;
        endif;
      endfor;

      if view.mshr_match then
        d := PEND;
        dm := view.mshr;
      elsif view.tag_hit then
        d := HIT;
        dw := view.way;
      else
        d := MISS;
        found := false;
        for k: mshr_t do
          if !found & mshr[k].state = FREE & !(allocating() & stage[4].mshr = k) then
            found := true;
            dm := k;
          endif;
        endfor;
        assert found "miss waits for an MSHR after its decision";
        found := false;
        for k: way_t do
          if !found & !view.busy[k] & !view.valid[k] then
            found := true;
            dw := k;
          endif;
        endfor;
        if !found & !view.busy[view.lru] then
          found := true;
          dw := view.lru;
        endif;
        for k: way_t do
          if !found & !view.busy[k] then
            found := true;
            dw := k;
          endif;
        endfor;
        assert found "miss waits for a way after its decision";
        dvalid := view.valid[dw] & tag_valid[dw];
        if dvalid then
          dline := tag[dw];
        endif;
      endif;
    endif;
  endif;

  -- B3: macro read for hits and replays, pend or allocation otherwise
  present := false;
  if stage[4].full then
    l := line_of(stage[4].vertex);
    if stage[4].decision = HIT then
      w := stage[4].way;
      assert tag_valid[w] & tag[w] = l "hit or replay reads a way that does not hold its line";
      read_value := data[w][slot_of(stage[4].vertex)];
    else
      present := true;
      present_mshr := stage[4].mshr;
      present_first := (stage[4].decision = MISS);
    endif;
  endif;

  -- B5: forwarding mux and the reduction
  if stage[6].full then
    if stage[6].decision = HIT then
      operand := stage[6].value;
      for s: 0..2 do
        if FORWARD_B9_B10 | s = 2 then
          -- oldest first, so the youngest match wins
          if writes(11 - s) then
            if stage[11 - s].vertex = stage[6].vertex then
              operand := stage[11 - s].value;
            endif;
          endif;
        endif;
      endfor;
      assert operand = stage[6].seq "update reduced onto a stale value or out of order";
      stage[6].value := stage[6].seq + 1;
    endif;
  endif;

  -- A miss with no victim queued ahead reads its own in B3, where it leaves
  -- the macros unused, once no update to the way is in B4 to B8
  own_read := false;
  if stage[4].full & victim_count = 0 & !wb_full then
    if stage[4].decision = MISS then
      own_read := stage[4].victim_valid;
      if OWN_VICTIM_WAITS_FOR_WRITES then
        for k: 5..9 do
          if writes(k) then
            if stage[k].way = stage[4].way then
              own_read := false;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- Victim read into the writeback buffer, oldest MSHR first, in a cycle
  -- without a B3 read and once no update to the way is in B3 to B8
  victim_go := false;
  if victim_count > 0 & !wb_full then
    victim_mshr := victim_queue[0];
    w := mshr[victim_mshr].way;
    victim_go := !writes(4);
    if VICTIM_WAITS_FOR_WRITES then
      for k: 4..9 do
        if writes(k) then
          if stage[k].way = w then
            victim_go := false;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- Fill beat, written only without a B8 write to the same macros
  fill_go := false;
  fill_done := false;
  if fill_pick != MSHRS then
    m := fill_pick;
    fill_go := true;
    if FILL_BUBBLE & writes(9) then
      if slot_of(stage[9].vertex) = mshr[m].beats then
        fill_go := false;
      endif;
    endif;
  endif;

  -- PUB: one empty chain signalled per cycle, in the first cycle that
  -- allows it or in the next
  empty_go := false;
  for k: mshr_t do
    if !empty_go & may_signal(k) & (signal | chain[k].waited) then
      empty_go := true;
      empty_mshr := k;
    endif;
  endfor;
  for k: mshr_t do
    skipped[k] := may_signal(k) & !(empty_go & empty_mshr = k);
  endfor;
  ok := true;
  if empty_go then
    if present & present_mshr = empty_mshr then
      ok := false;
    endif;
    -- a replay of the chain held in B0 by the same-vertex wait
    if ANSWER_SEES_B0 & stage[1].full then
      if stage[1].kind = REPLAY & stage[1].mshr = empty_mshr then
        ok := false;
      endif;
    endif;
    if ANSWER_SEES_B2 & d = PEND then
      if dm = empty_mshr then
        ok := false;
      endif;
    endif;
  endif;

  -- PUB: replay offer, oldest entry of the lowest filled chain
  replay_go := false;
  for k: mshr_t do
    if !replay_go & chain[k].state = REPLAYING & chain[k].count > 0 then
      replay_go := true;
      replay_mshr := k;
    endif;
  endfor;

  -- B0 waits while the same vertex is in B1 or B2
  stall := false;
  if SAME_VERTEX_SPACING & stage[1].full then
    for k: 2..3 do
      if stage[k].full then
        if stage[k].vertex = stage[1].vertex then
          stall := true;
        endif;
      endif;
    endfor;
  endif;

  -- B1 lookup of the entry that moves into B2, before this edge's writes
  undefine next_lookup;
  if stage[2].full then
    if stage[2].kind = REPLAY then
      assert mshr[stage[2].mshr].state = FILLED "replay looks up an MSHR that is no longer active";
      next_lookup.way := mshr[stage[2].mshr].way;
    else
      l := line_of(stage[2].vertex);
      next_lookup.mshr_match := false;
      for k: mshr_t do
        if mshr[k].state != FREE then
          if mshr[k].line = l then
            next_lookup.mshr_match := true;
            next_lookup.mshr := k;
          endif;
        endif;
      endfor;
      next_lookup.tag_hit := false;
      for k: way_t do
        next_lookup.valid[k] := tag_valid[k];
        next_lookup.busy[k] := mshr_busy(k);
        if tag_valid[k] then
          if tag[k] = l then
            next_lookup.tag_hit := true;
            next_lookup.way := k;
          endif;
        endif;
      endfor;
      next_lookup.lru := lru;
    endif;
  endif;

  -- Admission from the crossbar register into B0, behind any replay
  admit := false;
  if stage[0].full & !stall & !replay_go then
    admit := admissible(line_of(stage[0].vertex));
  endif;

  -- End of cycle: table writes, in the order of the stages

  if stage[4].full then
    if stage[4].decision = HIT then
      lru := (stage[4].way + 1) % WAYS;
    elsif stage[4].decision = MISS then
      w := stage[4].way;
      m := stage[4].mshr;
      mshr[m].line := line_of(stage[4].vertex);
      mshr[m].way := w;
      mshr[m].beats := 0;
      if own_read then
        wb_full := true;
        wb_line := stage[4].victim_line;
        wb_data := data[w];
        undefine data[w];
        mshr[m].state := REQUEST;
      elsif stage[4].victim_valid then
        mshr[m].state := VICTIM;
        mshr[m].victim := stage[4].victim_line;
        victim_queue[victim_count] := m;
        victim_count := victim_count + 1;
      else
        mshr[m].state := REQUEST;
      endif;
      tag_valid[w] := false;
      undefine tag[w];
    endif;
  endif;

  if victim_go then
    w := mshr[victim_mshr].way;
    wb_full := true;
    wb_line := mshr[victim_mshr].victim;
    wb_data := data[w];
    undefine data[w];
    mshr[victim_mshr].state := REQUEST;
    undefine mshr[victim_mshr].victim;
    for i: 0..MSHRS-2 do
      if i + 1 < victim_count then
        victim_queue[i] := victim_queue[i+1];
      endif;
    endfor;
    victim_count := victim_count - 1;
    undefine victim_queue[victim_count];
  endif;

  -- Without the bubble a fill beat takes the write port from B8
  if writes(9) then
    if !(fill_go & slot_of(stage[9].vertex) = mshr[fill_pick].beats) then
      data[stage[9].way][slot_of(stage[9].vertex)] := stage[9].value;
    endif;
  endif;

  if fill_go then
    m := fill_pick;
    w := mshr[m].way;
    data[w][mshr[m].beats] := memory[mshr[m].line][mshr[m].beats];
    if mshr[m].beats = 1 then
      tag_valid[w] := true;
      tag[w] := mshr[m].line;
      mshr[m].state := FILLED;
      undefine mshr[m].beats;
      fill_done := true;
    else
      mshr[m].beats := 1;
    endif;
  endif;

  -- Writeback visible, then one line request per cycle, held while the
  -- buffer holds a writeback of its line
  if drain then
    memory[wb_line] := wb_data;
    wb_full := false;
    undefine wb_line;
    undefine wb_data;
  endif;
  found := false;
  for k: mshr_t do
    if !found & mshr[k].state = REQUEST & chain[k].state != IDLE then
      if !(wb_full & wb_line = mshr[k].line) then
        found := true;
        mshr[k].state := ISSUED;
      endif;
    endif;
  endfor;

  -- Release answer of the previous cycle reaches the PUB
  if answer_valid then
    chain[answer_mshr].answer_due := false;
    if answer_ok then
      undefine chain[answer_mshr];
      chain[answer_mshr].state := IDLE;
      chain[answer_mshr].count := 0;
      chain[answer_mshr].answer_due := false;
      chain[answer_mshr].waited := false;
      pub_free := pub_free + 1;
    endif;
  endif;
  answer_valid := false;
  undefine answer_mshr;
  undefine answer_ok;
  release_valid := false;
  undefine release_way;
  undefine release_mshr;

  -- Release answered now, registered for the next cycle. With ok the MSHR
  -- leaves the table at this edge.
  if empty_go then
    answer_valid := true;
    answer_mshr := empty_mshr;
    answer_ok := ok;
    chain[empty_mshr].answer_due := true;
    if ok then
      release_valid := true;
      release_way := mshr[empty_mshr].way;
      release_mshr := empty_mshr;
      undefine mshr[empty_mshr];
      mshr[empty_mshr].state := FREE;
    endif;
  endif;

  -- PUB appends the pend presented by B3
  next_cost := 0;
  if present then
    m := present_mshr;
    if present_first then
      assert chain[m].state = IDLE "first pend for a chain in use";
      assert pub_free >= 2 "PUB overflow";
      chain[m].state := WAITING;
      chain[m].count := 0;
      chain[m].answer_due := false;
      chain[m].waited := false;
      pub_free := pub_free - 2;
      next_cost := 2;
    else
      assert chain[m].state != IDLE "pend for a released MSHR";
      assert pub_free >= 1 "PUB overflow";
      pub_free := pub_free - 1;
      next_cost := 1;
    endif;
    chain[m].entry[chain[m].count].vertex := stage[4].vertex;
    chain[m].entry[chain[m].count].seq := stage[4].seq;
    chain[m].count := chain[m].count + 1;
  endif;
  cost_2 := cost_1;
  cost_1 := next_cost;

  if fill_done then
    assert chain[fill_pick].state = WAITING "fill done for a chain that is not waiting";
    chain[fill_pick].state := REPLAYING;
  endif;

  for k: mshr_t do
    if chain[k].state != IDLE then
      chain[k].waited := skipped[k];
    endif;
  endfor;

  -- Stages advance
  for s: 0..STAGES-5 do
    stage[STAGES-1-s] := stage[STAGES-2-s];
  endfor;
  -- now stage[4] holds the old B2 entry and gets its decision
  if stage[4].full then
    stage[4].decision := d;
    if d = HIT then
      stage[4].way := dw;
      if stage[4].kind = REPLAY then
        stage[4].mshr := dm;
      endif;
    elsif d = PEND then
      stage[4].mshr := dm;
    else
      stage[4].mshr := dm;
      stage[4].way := dw;
      stage[4].victim_valid := dvalid;
      if dvalid then
        stage[4].victim_line := dline;
      endif;
    endif;
  endif;
  -- the old B3 entry, now in B4, carries its read data
  if stage[5].full then
    if stage[5].decision = HIT then
      stage[5].value := read_value;
    endif;
  endif;

  lookup := next_lookup;
  stage[3] := stage[2];
  if stall then
    clear_stage(2);
  else
    stage[2] := stage[1];
    clear_stage(1);
    if replay_go then
      m := replay_mshr;
      stage[1].full := true;
      stage[1].kind := REPLAY;
      stage[1].vertex := chain[m].entry[0].vertex;
      stage[1].seq := chain[m].entry[0].seq;
      stage[1].mshr := m;
      stage[1].decision := UNDECIDED;
      for i: 0..UPDATES-2 do
        if i + 1 < chain[m].count then
          chain[m].entry[i] := chain[m].entry[i+1];
        endif;
      endfor;
      chain[m].count := chain[m].count - 1;
      undefine chain[m].entry[chain[m].count];
      pub_free := pub_free + 1;
    elsif admit then
      stage[1] := stage[0];
      clear_stage(0);
    endif;
  endif;

  -- Crossbar output register takes the next update
  if offer != VERTICES & !stage[0].full then
    stage[0].full := true;
    stage[0].kind := CROSSBAR;
    stage[0].vertex := offer;
    stage[0].seq := issued[offer];
    stage[0].decision := UNDECIDED;
    issued[offer] := issued[offer] + 1;
    total := total + 1;
  endif;
end;
endruleset;
endruleset;
endruleset;
endruleset;

invariant "one MSHR per line and per way"
  forall a: mshr_t do forall b: mshr_t do
    (a != b & mshr[a].state != FREE & mshr[b].state != FREE)
    -> (mshr[a].line != mshr[b].line & mshr[a].way != mshr[b].way)
  endforall endforall;

invariant "a way holds one line"
  forall a: way_t do forall b: way_t do
    (a != b & tag_valid[a] & tag_valid[b]) -> tag[a] != tag[b]
  endforall endforall;

invariant "every update reduced at rest"
  quiescent() ->
    forall v: vertex_t do
      exists w: way_t do tag_valid[w] & tag[w] = line_of(v) & data[w][slot_of(v)] = issued[v] endexists
      | (!exists w: way_t do tag_valid[w] & tag[w] = line_of(v) endexists
         & memory[line_of(v)][slot_of(v)] = issued[v])
    endforall;

liveness "all updates taken and reduced"
  quiescent() & total = UPDATES;
