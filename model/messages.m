const
  CACHES: 2;
  ENTRIES: 3;
  BEATS: 1;
  VALUES: 2;
  PIPE: 2;
  DOWN_MAX: 4;
  UP_MAX: 3;
  MEMORY_DOWN_MAX: 4;
  MEMORY_UP_MAX: 3;

  -- rules of the home and the stops; a run that sets one false must fail
  RETIRE_WAITS_MEMORY: true;
  WRITE_BACK_HOLD: true;
  UPGRADE_OWNER_DATA: true;
  SEARCH_WHOLE_CHAIN: true;
  SEARCH_ENDS_AT_NEW_OWNER: true;
  SEARCH_PASSES_CANCELLED: true;
  OWNER_BEATS_KEPT: true;
  STALE_UPGRADE_RETRIES: true;
  BUFFERED_OWN_WAITS_TRAINS: true;
  RETIRE_WAITS_OPEN_SEARCH: true;

  -- stop's answer while its upgrade outcome is unknown (only with STALE_UPGRADE_RETRIES false)
  UNSURE_ANSWERS_OWNER: false;

type
  cache_t: scalarset(CACHES);
  entry_t: 0 .. ENTRIES - 1;
  link_t: 0 .. ENTRIES;
  search_t: 0 .. ENTRIES + 1;
  beat_t: 0 .. BEATS - 1;
  count_t: 0 .. BEATS;
  value_t: scalarset(VALUES);
  flags_t: array [beat_t] of boolean;

  kind_t: enum { RD_SHARED, RD_OWN, UPGRADE, WR_BACK };
  code_t: enum { NONE, SHARED, OWNER };
  line_t: enum { I, S, O, M };
  request_t: enum { IDLE, SENT, TAKEN, ORDERED };
  down_kind_t: enum { SNOOP, DATA_SHARED, DATA_OWN, COMPLETE, RETRY, MEM_WRITE };
  up_kind_t: enum { MEM_DATA, OWNER_DATA, WB_DATA };
  entry_state_t: enum { FREE, FLIGHT, LIVE };
  step_t: enum { PASS, HOLDS, CANCELLED, ENDS, UNKNOWN };
  outcome_t: enum { GIVE_DATA, GIVE_COMPLETE, GIVE_RETRY };

  down_t: record
    kind: down_kind_t;
    snoop: kind_t;
    entry: entry_t;
    requester: cache_t;
    beat: beat_t;
    value: value_t;
  end;

  up_t: record
    kind: up_kind_t;
    entry: entry_t;
    beat: beat_t;
    value: value_t;
  end;

  owed_t: record
    entry: entry_t;
    keep: boolean;
  end;

  cache_r: record
    line: line_t;
    value: value_t;
    request: request_t;
    kind: kind_t;
    future: line_t;
    unsure: boolean;
    forced: boolean;
    fill: count_t;
    fill_value: value_t;
    owed: array [0 .. ENTRIES - 1] of owed_t;
    owed_count: 0 .. ENTRIES;
    down: array [0 .. DOWN_MAX - 1] of down_t;
    down_count: 0 .. DOWN_MAX;
    up: array [0 .. UP_MAX - 1] of up_t;
    up_count: 0 .. UP_MAX;
  end;

  entry_r: record
    state: entry_state_t;
    kind: kind_t;
    requester: cache_t;
    pred: link_t;
    code: array [cache_t] of code_t;
    memory_answered: boolean;
    memory_beat: flags_t;
    owner_beat: flags_t;
    writer_beat: flags_t;
    row: array [beat_t] of value_t;
    row_owner: array [beat_t] of boolean;
    sent: count_t;
    source: link_t;
    replied: boolean;
    written: count_t;
    hold: 0 .. PIPE;
    expect: value_t;
  end;

var
  caches: array [cache_t] of cache_r;
  entries: array [entry_t] of entry_r;
  flight: array [0 .. PIPE - 1] of entry_t;
  flight_count: 0 .. PIPE;
  youngest: link_t;
  memory: array [beat_t] of value_t;
  memory_down: array [0 .. MEMORY_DOWN_MAX - 1] of down_t;
  memory_down_count: 0 .. MEMORY_DOWN_MAX;
  memory_up: array [0 .. MEMORY_UP_MAX - 1] of up_t;
  memory_up_count: 0 .. MEMORY_UP_MAX;
  latest: value_t;
  draining: boolean;

-- queues

procedure send_down(c: cache_t; m: down_t);
begin
  assert caches[c].down_count < DOWN_MAX "stop queue overflow";
  caches[c].down[caches[c].down_count] := m;
  caches[c].down_count := caches[c].down_count + 1;
end;

procedure pop_down(c: cache_t);
begin
  for i := 0 to DOWN_MAX - 2 do
    caches[c].down[i] := caches[c].down[i + 1];
  end;
  undefine caches[c].down[DOWN_MAX - 1];
  caches[c].down_count := caches[c].down_count - 1;
end;

procedure send_memory(m: down_t);
begin
  assert memory_down_count < MEMORY_DOWN_MAX "memory queue overflow";
  memory_down[memory_down_count] := m;
  memory_down_count := memory_down_count + 1;
end;

procedure pop_memory();
begin
  for i := 0 to MEMORY_DOWN_MAX - 2 do
    memory_down[i] := memory_down[i + 1];
  end;
  undefine memory_down[MEMORY_DOWN_MAX - 1];
  memory_down_count := memory_down_count - 1;
end;

procedure send_up(c: cache_t; k: up_kind_t; e: entry_t; v: value_t);
begin
  for b: beat_t do
    assert caches[c].up_count < UP_MAX "stop output overflow";
    alias m: caches[c].up[caches[c].up_count] do
      m.kind := k;
      m.entry := e;
      m.beat := b;
      m.value := v;
    end;
    caches[c].up_count := caches[c].up_count + 1;
  end;
end;

procedure pop_up(c: cache_t);
begin
  for i := 0 to UP_MAX - 2 do
    caches[c].up[i] := caches[c].up[i + 1];
  end;
  undefine caches[c].up[UP_MAX - 1];
  caches[c].up_count := caches[c].up_count - 1;
end;

procedure pop_memory_up();
begin
  for i := 0 to MEMORY_UP_MAX - 2 do
    memory_up[i] := memory_up[i + 1];
  end;
  undefine memory_up[MEMORY_UP_MAX - 1];
  memory_up_count := memory_up_count - 1;
end;

-- trains and outcomes

function trains_in(e: entry_t): boolean;
begin
  if !entries[e].memory_answered then
    return false;
  end;
  for c: cache_t do
    if isundefined(entries[e].code[c]) then
      return false;
    end;
  end;
  return true;
end;

function requester_code(e: entry_t): code_t;
begin
  return entries[e].code[entries[e].requester];
end;

-- a write-back never names an owner, since only its writer may answer OWNER
function owner_named(e: entry_t): boolean;
begin
  if entries[e].kind = WR_BACK then
    return false;
  end;
  for c: cache_t do
    if !isundefined(entries[e].code[c]) & entries[e].code[c] = OWNER then
      return true;
    end;
  end;
  return false;
end;

function all_beats(flags: flags_t): boolean;
begin
  for b: beat_t do
    if !flags[b] then
      return false;
    end;
  end;
  return true;
end;

function is_read(e: entry_t): boolean;
begin
  return entries[e].kind = RD_SHARED | entries[e].kind = RD_OWN;
end;

function upgrade_outcome(e: entry_t): outcome_t;
begin
  if owner_named(e) & !UPGRADE_OWNER_DATA then
    return GIVE_COMPLETE;
  end;
  if requester_code(e) = NONE & STALE_UPGRADE_RETRIES then
    return GIVE_RETRY;
  end;
  if owner_named(e) then
    return GIVE_DATA;
  end;
  if requester_code(e) = SHARED then
    return GIVE_COMPLETE;
  end;
  return GIVE_RETRY;
end;

-- a write-back, or an upgrade that lost its copy and names an owner, sends its line to memory
function writes_memory(e: entry_t): boolean;
begin
  if !trains_in(e) then
    return false;
  end;
  if entries[e].kind = WR_BACK then
    return requester_code(e) = OWNER;
  end;
  if entries[e].kind = UPGRADE & STALE_UPGRADE_RETRIES & UPGRADE_OWNER_DATA then
    return requester_code(e) = NONE & owner_named(e);
  end;
  return false;
end;

function line_buffered(e: entry_t): boolean;
begin
  if entries[e].kind = WR_BACK then
    return all_beats(entries[e].writer_beat);
  end;
  return all_beats(entries[e].owner_beat);
end;

-- chain search

function step(p: entry_t): step_t;
begin
  switch entries[p].kind
  case RD_SHARED:
    if SEARCH_WHOLE_CHAIN then
      return PASS;
    end;
    return ENDS;
  case RD_OWN:
    if SEARCH_ENDS_AT_NEW_OWNER then
      return ENDS;
    end;
    return PASS;
  case UPGRADE:
    if !STALE_UPGRADE_RETRIES then
      if SEARCH_ENDS_AT_NEW_OWNER then
        return ENDS;
      end;
      return PASS;
    end;
    if !trains_in(p) then
      return UNKNOWN;
    end;
    if requester_code(p) = SHARED then
      if SEARCH_ENDS_AT_NEW_OWNER then
        return ENDS;
      end;
      return PASS;
    end;
    if !owner_named(p) then
      return CANCELLED;
    end;
    if all_beats(entries[p].owner_beat) then
      return HOLDS;
    end;
    return UNKNOWN;
  case WR_BACK:
    if all_beats(entries[p].writer_beat) then
      return HOLDS;
    end;
    if trains_in(p) & requester_code(p) != OWNER then
      return CANCELLED;
    end;
    return UNKNOWN;
  end;
  return ENDS;
end;

-- the entry where the search of a read stops on a line or an unknown, ENTRIES if none
function search_stop(e: entry_t): link_t;
var
  p: link_t;
begin
  p := entries[e].pred;
  while p != ENTRIES do
    switch step(p)
    case HOLDS, UNKNOWN:
      return p;
    case ENDS:
      return ENTRIES;
    case CANCELLED:
      if !SEARCH_PASSES_CANCELLED then
        return ENTRIES;
      end;
      p := entries[p].pred;
    case PASS:
      p := entries[p].pred;
    end;
  end;
  return ENTRIES;
end;

-- a read may still take the line of e while its search has not passed e
function may_take(r: entry_t; e: entry_t): boolean;
var
  p: link_t;
begin
  p := entries[r].pred;
  while p != ENTRIES do
    if p = e then
      return step(e) = HOLDS | step(e) = UNKNOWN;
    end;
    switch step(p)
    case HOLDS, ENDS:
      return false;
    case UNKNOWN:
      if !RETIRE_WAITS_OPEN_SEARCH then
        return false;
      end;
    case CANCELLED:
      if !SEARCH_PASSES_CANCELLED then
        return false;
      end;
    end;
    p := entries[p].pred;
  end;
  return false;
end;

function needed(e: entry_t): boolean;
begin
  for r: entry_t do
    if entries[r].state = LIVE & is_read(r) & !entries[r].replied then
      if entries[r].sent > 0 then
        if entries[r].source = e then
          return true;
        end;
      elsif may_take(r, e) then
        return true;
      end;
    end;
  end;
  return false;
end;

function reply_source(e: entry_t): search_t;
var
  p: link_t;
begin
  p := search_stop(e);
  if p != ENTRIES then
    if step(p) = HOLDS & (entries[e].kind = RD_SHARED | !BUFFERED_OWN_WAITS_TRAINS | trains_in(e)) then
      return p;
    end;
    return ENTRIES + 1;
  end;
  if entries[e].pred != ENTRIES | !trains_in(e) then
    return ENTRIES + 1;
  end;
  if owner_named(e) then
    if all_beats(entries[e].owner_beat) then
      return ENTRIES;
    end;
  elsif all_beats(entries[e].memory_beat) then
    return ENTRIES;
  end;
  return ENTRIES + 1;
end;

-- ghost: reads older than a new writer keep the value the writer starts from
procedure writer_granted(e: entry_t);
var
  p: link_t;
begin
  p := entries[e].pred;
  while p != ENTRIES do
    if is_read(p) & !entries[p].replied & isundefined(entries[p].expect) then
      entries[p].expect := latest;
    end;
    p := entries[p].pred;
  end;
end;

procedure check_reply(e: entry_t; v: value_t);
begin
  if isundefined(entries[e].expect) then
    assert v = latest "reply does not carry the latest written value";
  else
    assert v = entries[e].expect "reply does not carry the value at its place in the order";
  end;
end;

procedure send_reply(e: entry_t; k: down_kind_t; b: beat_t; v: value_t);
var
  m: down_t;
begin
  undefine m;
  m.kind := k;
  m.entry := e;
  if k = DATA_SHARED | k = DATA_OWN then
    m.beat := b;
    m.value := v;
  end;
  send_down(entries[e].requester, m);
end;

-- stop side

procedure answer(e: entry_t; c: cache_t; code: code_t);
begin
  assert entries[e].state != FREE "train for a free entry";
  assert isundefined(entries[e].code[c]) "second answer to one snoop";
  entries[e].code[c] := code;
end;

function line_code(l: line_t): code_t;
begin
  switch l
  case I:
    return NONE;
  case S:
    return SHARED;
  else
    return OWNER;
  end;
end;

procedure own_snoop(c: cache_t; k: kind_t; e: entry_t);
var
  code: code_t;
begin
  alias x: caches[c] do
    if x.request != TAKEN | x.kind != k then
      error "own snoop not expected";
    end;
    switch k
    case RD_SHARED, RD_OWN:
      assert x.line = I "read requested with a copy";
      code := NONE;
      x.request := ORDERED;
      if k = RD_SHARED then
        x.future := S;
      else
        x.future := M;
      end;
    case UPGRADE:
      x.request := ORDERED;
      if x.line = S | x.line = O then
        code := SHARED;
        x.future := M;
      else
        code := NONE;
        x.future := I;
        if !STALE_UPGRADE_RETRIES then
          x.unsure := true;
        end;
      end;
    case WR_BACK:
      if x.line = O | x.line = M then
        code := OWNER;
        send_up(c, WB_DATA, e, x.value);
      else
        code := NONE;
      end;
      x.line := I;
      undefine x.value;
      x.request := IDLE;
      undefine x.kind;
    end;
  end;
  answer(e, c, code);
end;

procedure other_snoop(c: cache_t; k: kind_t; e: entry_t);
var
  logical: line_t;
  after: line_t;
  code: code_t;
  deferred: boolean;
begin
  alias x: caches[c] do
    deferred := x.request = ORDERED | x.owed_count > 0;
    if deferred then
      if x.unsure & !x.forced & UNSURE_ANSWERS_OWNER & k != WR_BACK then
        x.future := M;
      end;
      logical := x.future;
      if x.unsure & k != WR_BACK then
        x.forced := true;
      end;
    else
      logical := x.line;
    end;

    code := line_code(logical);
    after := logical;
    switch k
    case RD_SHARED:
      if logical = M then
        after := O;
      end;
    case RD_OWN, UPGRADE:
      after := I;
    case WR_BACK:
      if code = OWNER then
        code := SHARED;
      end;
    end;

    if code = OWNER then
      if deferred then
        assert x.owed_count < ENTRIES "owed list overflow";
        x.owed[x.owed_count].entry := e;
        x.owed[x.owed_count].keep := after = O;
        x.owed_count := x.owed_count + 1;
      else
        send_up(c, OWNER_DATA, e, x.value);
      end;
    end;

    if deferred then
      x.future := after;
    else
      x.line := after;
      if after = I then
        undefine x.value;
      end;
    end;
  end;
  answer(e, c, code);
end;

procedure take_reply(c: cache_t; m: down_t);
begin
  alias x: caches[c] do
    if x.request != ORDERED then
      error "reply with no request ordered";
    end;
    switch m.kind
    case DATA_SHARED, DATA_OWN:
      if m.kind = DATA_SHARED & x.kind != RD_SHARED then
        error "DATA_SHARED not expected";
      end;
      if m.kind = DATA_OWN & x.kind != RD_OWN & x.kind != UPGRADE then
        error "DATA_OWN not expected";
      end;
      assert m.beat = x.fill "reply beats out of order";
      if x.fill = 0 then
        x.fill_value := m.value;
      else
        assert m.value = x.fill_value "reply beats of two versions";
      end;
      x.fill := x.fill + 1;
      if x.fill = BEATS then
        if m.kind = DATA_SHARED then
          x.line := x.future;
        else
          x.line := M;
        end;
        if x.line = I then
          undefine x.value;
        else
          x.value := x.fill_value;
        end;
        x.fill := 0;
        undefine x.fill_value;
        x.request := IDLE;
        undefine x.kind;
        x.unsure := false;
        x.forced := false;
        if x.owed_count = 0 then
          undefine x.future;
        end;
      end;
    case COMPLETE:
      if x.kind != UPGRADE | (x.line != S & x.line != O) then
        error "COMPLETE for a line the stop no longer holds";
      end;
      x.line := M;
      x.request := IDLE;
      undefine x.kind;
      if x.owed_count = 0 then
        undefine x.future;
      end;
    case RETRY:
      if x.kind != UPGRADE | x.line != I then
        error "RETRY not expected";
      end;
      -- a stop that promised a line it never got has nothing to send
      undefine x.owed;
      x.owed_count := 0;
      x.request := IDLE;
      undefine x.kind;
      undefine x.future;
      x.unsure := false;
      x.forced := false;
    else
      error "message not expected at a cache";
    end;
  end;
end;

-- start

ruleset v: value_t do
startstate
begin
  undefine caches;
  for c: cache_t do
    caches[c].line := I;
    caches[c].request := IDLE;
    caches[c].unsure := false;
    caches[c].forced := false;
    caches[c].fill := 0;
    caches[c].owed_count := 0;
    caches[c].down_count := 0;
    caches[c].up_count := 0;
  end;
  undefine entries;
  for e: entry_t do
    entries[e].state := FREE;
  end;
  undefine flight;
  flight_count := 0;
  youngest := ENTRIES;
  for b: beat_t do
    memory[b] := v;
  end;
  undefine memory_down;
  memory_down_count := 0;
  undefine memory_up;
  memory_up_count := 0;
  latest := v;
  draining := false;
end;
end;

-- caches

ruleset c: cache_t do

  rule "request read shared"
    !draining & caches[c].request = IDLE & caches[c].owed_count = 0 & caches[c].line = I
  ==>
  begin
    caches[c].request := SENT;
    caches[c].kind := RD_SHARED;
  end;

  rule "request read own"
    !draining & caches[c].request = IDLE & caches[c].owed_count = 0 & caches[c].line = I
  ==>
  begin
    caches[c].request := SENT;
    caches[c].kind := RD_OWN;
  end;

  rule "request upgrade"
    !draining & caches[c].request = IDLE & caches[c].owed_count = 0 & (caches[c].line = S | caches[c].line = O)
  ==>
  begin
    caches[c].request := SENT;
    caches[c].kind := UPGRADE;
  end;

  rule "request write-back"
    !draining & caches[c].request = IDLE & caches[c].owed_count = 0 & (caches[c].line = O | caches[c].line = M)
  ==>
  begin
    caches[c].request := SENT;
    caches[c].kind := WR_BACK;
  end;

  rule "drop shared copy"
    !draining & caches[c].request = IDLE & caches[c].line = S
  ==>
  begin
    caches[c].line := I;
    undefine caches[c].value;
  end;

  ruleset v: value_t do
    rule "write"
      !draining & caches[c].line = M & caches[c].value != v
    ==>
    begin
      caches[c].value := v;
      latest := v;
    end;
  end;

  rule "serve owed snoop"
    caches[c].request = IDLE & caches[c].owed_count > 0 & caches[c].up_count <= UP_MAX - BEATS
  ==>
  begin
    alias x: caches[c] do
      assert x.line = M | x.line = O "owed beats with no line";
      send_up(c, OWNER_DATA, x.owed[0].entry, x.value);
      if x.owed[0].keep then
        x.line := O;
      else
        x.line := I;
        undefine x.value;
      end;
      for i := 0 to ENTRIES - 2 do
        x.owed[i] := x.owed[i + 1];
      end;
      undefine x.owed[ENTRIES - 1];
      x.owed_count := x.owed_count - 1;
      if x.owed_count = 0 then
        undefine x.future;
      end;
    end;
  end;

  rule "stop takes message"
    caches[c].down_count > 0 & caches[c].up_count <= UP_MAX - BEATS
  ==>
  var
    m: down_t;
  begin
    m := caches[c].down[0];
    pop_down(c);
    if m.kind = SNOOP then
      if m.requester = c then
        own_snoop(c, m.snoop, m.entry);
      else
        other_snoop(c, m.snoop, m.entry);
      end;
    else
      take_reply(c, m);
    end;
  end;

end;

-- memory stop

rule "memory takes message"
  memory_down_count > 0 & memory_up_count <= MEMORY_UP_MAX - BEATS
==>
var
  m: down_t;
begin
  m := memory_down[0];
  pop_memory();
  switch m.kind
  case SNOOP:
    assert entries[m.entry].state != FREE "train for a free entry";
    assert !entries[m.entry].memory_answered "second answer to one snoop";
    entries[m.entry].memory_answered := true;
    if m.snoop = RD_SHARED | m.snoop = RD_OWN then
      for b: beat_t do
        assert memory_up_count < MEMORY_UP_MAX "memory output overflow";
        memory_up[memory_up_count].kind := MEM_DATA;
        memory_up[memory_up_count].entry := m.entry;
        memory_up[memory_up_count].beat := b;
        memory_up[memory_up_count].value := memory[b];
        memory_up_count := memory_up_count + 1;
      end;
    end;
  case MEM_WRITE:
    memory[m.beat] := m.value;
  else
    error "message not expected at the memory stop";
  end;
end;

-- home: ordering and arrival

ruleset c: cache_t do
  rule "order"
    caches[c].request = SENT & flight_count < PIPE & exists e: entry_t do entries[e].state = FREE end
    & memory_down_count < MEMORY_DOWN_MAX & forall s: cache_t do caches[s].down_count < DOWN_MAX end
  ==>
  var
    e: entry_t;
    m: down_t;
  begin
    e := 0;
    while entries[e].state != FREE do
      e := e + 1;
    end;
    caches[c].request := TAKEN;
    entries[e].state := FLIGHT;
    entries[e].kind := caches[c].kind;
    entries[e].requester := c;
    entries[e].memory_answered := false;
    for b: beat_t do
      entries[e].memory_beat[b] := false;
      entries[e].owner_beat[b] := false;
      entries[e].writer_beat[b] := false;
    end;
    entries[e].sent := 0;
    entries[e].replied := false;
    entries[e].written := 0;
    entries[e].hold := 0;
    flight[flight_count] := e;
    flight_count := flight_count + 1;

    undefine m;
    m.kind := SNOOP;
    m.snoop := caches[c].kind;
    m.entry := e;
    m.requester := c;
    for s: cache_t do
      send_down(s, m);
    end;
    send_memory(m);
  end;
end;

rule "arrive at bank"
  flight_count > 0
==>
var
  e: entry_t;
begin
  e := flight[0];
  for i := 0 to PIPE - 2 do
    if isundefined(flight[i + 1]) then
      undefine flight[i];
    else
      flight[i] := flight[i + 1];
    end;
  end;
  undefine flight[PIPE - 1];
  flight_count := flight_count - 1;
  for w: entry_t do
    if entries[w].state = LIVE & entries[w].hold > 0 then
      entries[w].hold := entries[w].hold - 1;
    end;
  end;
  entries[e].state := LIVE;
  entries[e].pred := youngest;
  youngest := e;
end;

-- home: beats in

procedure store_beat(e: entry_t; b: beat_t; v: value_t; owner: boolean);
begin
  if owner | !OWNER_BEATS_KEPT | isundefined(entries[e].row_owner[b]) | !entries[e].row_owner[b] then
    entries[e].row[b] := v;
    entries[e].row_owner[b] := owner;
  end;
end;

ruleset c: cache_t do
  rule "home takes stop beat"
    caches[c].up_count > 0 & entries[caches[c].up[0].entry].state != FLIGHT
  ==>
  var
    m: up_t;
  begin
    m := caches[c].up[0];
    pop_up(c);
    alias x: entries[m.entry] do
      assert x.state = LIVE "stray beat from a stop";
      switch m.kind
      case OWNER_DATA:
        assert x.code[c] = OWNER & !(x.kind = WR_BACK & c = x.requester) "owner beat from a stop not named owner";
        assert x.kind != WR_BACK "owner beat for a write-back";
        assert !x.owner_beat[m.beat] "owner beat twice";
        x.owner_beat[m.beat] := true;
        store_beat(m.entry, m.beat, m.value, true);
      case WB_DATA:
        assert x.kind = WR_BACK & c = x.requester & x.code[c] = OWNER "writer beat not expected";
        assert !x.writer_beat[m.beat] "writer beat twice";
        x.writer_beat[m.beat] := true;
        store_beat(m.entry, m.beat, m.value, true);
      else
        error "beat kind not expected from a cache";
      end;
    end;
  end;
end;

rule "home takes memory beat"
  memory_up_count > 0 & entries[memory_up[0].entry].state != FLIGHT
==>
var
  m: up_t;
begin
  m := memory_up[0];
  pop_memory_up();
  alias x: entries[m.entry] do
    assert x.state = LIVE "stray memory beat";
    assert is_read(m.entry) "memory beat for an upgrade or write-back";
    assert !x.memory_beat[m.beat] "memory beat twice";
    x.memory_beat[m.beat] := true;
    if !isundefined(x.row_owner[m.beat]) & x.row_owner[m.beat] then
      cover "memory beat after the owner beat" true;
    end;
    store_beat(m.entry, m.beat, m.value, false);
  end;
end;

-- home: replies, memory writes and retire

ruleset e: entry_t do

  rule "reply beat of a read"
    entries[e].state = LIVE & is_read(e) & !entries[e].replied
    & caches[entries[e].requester].down_count < DOWN_MAX
    & (entries[e].sent > 0 | reply_source(e) <= ENTRIES)
  ==>
  var
    v: value_t;
    k: down_kind_t;
  begin
    alias x: entries[e] do
      if x.sent = 0 then
        x.source := reply_source(e);
        if x.source != ENTRIES then
          cover "buffered read" true;
          cover "buffered read through an older read" x.pred != x.source | ENTRIES < 3;
          if entries[x.source].kind = UPGRADE then
            cover "read takes the line of an upgrade that lost its copy" true;
          end;
        end;
        if x.kind = RD_OWN then
          writer_granted(e);
        end;
      end;
      if x.source = ENTRIES then
        v := x.row[x.sent];
      else
        v := entries[x.source].row[x.sent];
      end;
      check_reply(e, v);
      if x.kind = RD_SHARED then
        k := DATA_SHARED;
      else
        k := DATA_OWN;
      end;
      send_reply(e, k, x.sent, v);
      x.sent := x.sent + 1;
      if x.sent = BEATS then
        x.replied := true;
      end;
    end;
  end;

  rule "reply to an upgrade"
    entries[e].state = LIVE & entries[e].kind = UPGRADE & !entries[e].replied
    & caches[entries[e].requester].down_count < DOWN_MAX
    & entries[e].pred = ENTRIES & trains_in(e)
    & (upgrade_outcome(e) != GIVE_DATA | all_beats(entries[e].owner_beat))
  ==>
  var
    v: value_t;
  begin
    alias x: entries[e] do
      switch upgrade_outcome(e)
      case GIVE_DATA:
        if x.sent = 0 then
          cover "upgrade completed with the owner's data" true;
          writer_granted(e);
        end;
        v := x.row[x.sent];
        check_reply(e, v);
        send_reply(e, DATA_OWN, x.sent, v);
        x.sent := x.sent + 1;
        if x.sent = BEATS then
          x.replied := true;
        end;
      case GIVE_COMPLETE:
        cover "upgrade completed" true;
        writer_granted(e);
        send_reply(e, COMPLETE, 0, latest);
        x.replied := true;
      case GIVE_RETRY:
        cover "upgrade retried" true;
        if owner_named(e) then
          cover "upgrade retried and its owner's line written to memory" true;
        end;
        send_reply(e, RETRY, 0, latest);
        x.replied := true;
      end;
    end;
  end;

  rule "memory write beat"
    entries[e].state = LIVE & entries[e].pred = ENTRIES & writes_memory(e)
    & entries[e].written < BEATS & line_buffered(e) & memory_down_count < MEMORY_DOWN_MAX
  ==>
  var
    m: down_t;
  begin
    alias x: entries[e] do
      undefine m;
      m.kind := MEM_WRITE;
      m.entry := e;
      m.beat := x.written;
      m.value := x.row[x.written];
      send_memory(m);
      x.written := x.written + 1;
      if x.written = BEATS & WRITE_BACK_HOLD then
        x.hold := flight_count;
        if flight_count > 0 then
          cover "write-back held for a request in flight" true;
        end;
      end;
    end;
  end;

  rule "retire"
    entries[e].state = LIVE & entries[e].pred = ENTRIES & trains_in(e)
    & (!is_read(e) | !RETIRE_WAITS_MEMORY | all_beats(entries[e].memory_beat))
    & (!owner_named(e) | all_beats(entries[e].owner_beat))
    & (!writes_memory(e) | (entries[e].written = BEATS & entries[e].hold = 0))
    & (entries[e].kind = WR_BACK | entries[e].replied)
    & !needed(e)
  ==>
  begin
    if entries[e].kind = WR_BACK & requester_code(e) != OWNER then
      cover "write-back cancelled" true;
    end;
    for s: entry_t do
      if entries[s].state = LIVE & entries[s].pred = e then
        entries[s].pred := ENTRIES;
      end;
    end;
    if youngest = e then
      youngest := ENTRIES;
    end;
    undefine entries[e];
    entries[e].state := FREE;
  end;

end;

-- properties

invariant "one owner"
  forall c: cache_t do
    forall d: cache_t do
      c != d & (caches[c].line = O | caches[c].line = M) -> (caches[d].line != O & caches[d].line != M)
    end
  end;

invariant "a writer holds the only copy"
  forall c: cache_t do
    forall d: cache_t do
      c != d & caches[c].line = M -> caches[d].line = I
    end
  end;

invariant "every copy holds the latest value"
  forall c: cache_t do
    caches[c].line != I -> caches[c].value = latest
  end;

invariant "memory holds the latest value when nothing is owned or moving"
  ((forall e: entry_t do entries[e].state = FREE end)
   & (forall c: cache_t do caches[c].line != O & caches[c].line != M & caches[c].down_count = 0 & caches[c].up_count = 0 end)
   & memory_down_count = 0 & memory_up_count = 0)
  -> forall b: beat_t do memory[b] = latest end;

invariant "chain predecessors are live"
  forall e: entry_t do
    entries[e].state = LIVE & entries[e].pred != ENTRIES -> entries[entries[e].pred].state = LIVE
  end;

-- deadlock: once the stops stop asking and writing, every path ends in a quiet state

function quiet(): boolean;
begin
  return (forall c: cache_t do
            caches[c].request = IDLE & caches[c].owed_count = 0 & caches[c].down_count = 0 & caches[c].up_count = 0
          end)
         & (forall e: entry_t do entries[e].state = FREE end)
         & memory_down_count = 0 & memory_up_count = 0;
end;

rule "stops go quiet"
  !draining
==>
begin
  draining := true;
end;

rule "stops start again"
  draining & quiet()
==>
begin
  draining := false;
end;
