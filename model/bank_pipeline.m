const
  ENTRIES: 2;
  BEATS: 2;
  LINES: 1;
  VALUES: 2;
  HOLD: 3;
  DRAIN: 16;
  UPGRADES: true;

  -- bank rules; a run that sets one false must fail
  OWNER_BEATS_KEPT: true;
  SEARCH_WHOLE_CHAIN: true;
  SEARCH_ENDS_AT_NEW_OWNER: true;
  SEARCH_PASSES_CANCELLED: true;
  RETIRE_WAITS_MEMORY: true;
  COMPARE_SKIPS_RETIRING: true;
  PENDING_BLOCKS_RETIRE: true;

type
  entry_t: 0 .. ENTRIES - 1;
  link_t: 0 .. ENTRIES;
  age_t: 0 .. ENTRIES - 1;
  beat_t: 0 .. BEATS - 1;
  count_t: 0 .. BEATS;
  value_t: 0 .. VALUES - 1;
  line_t: 0 .. LINES - 1;
  since_t: 0 .. HOLD - 1;
  flags_t: array [beat_t] of boolean;
  rows_t: array [beat_t] of value_t;
  work_t: 0 .. 3;

  kind_t: enum { RD_SHARED, RD_OWN, UPGRADE, WR_BACK };
  code_t: enum { NONE, SHARED, OWNER };
  beat_kind_t: enum { MEM_DATA, OWNER_DATA, WB_DATA };
  out_kind_t: enum { DATA_SHARED, DATA_OWN, COMPLETE, RETRY, MEM_WRITE };
  status_t: enum { NOT_SOURCE, PENDING, HOLDS, CANCELLED, ENDS };
  choice_t: enum { NO_REQUEST, ASK_RD_SHARED, ASK_RD_OWN, ASK_UPGRADE_SHARED, ASK_UPGRADE_NONE,
                   ASK_WR_BACK, ASK_WR_BACK_LOST };

  request_r: record
    valid: boolean;
    entry: entry_t;
    kind: kind_t;
    line: line_t;
  end;

  train_r: record
    valid: boolean;
    entry: entry_t;
    owner: boolean;
    code: code_t;
  end;

  beat_in_r: record
    valid: boolean;
    entry: entry_t;
    beat: beat_t;
    kind: beat_kind_t;
    value: value_t;
  end;

  entry_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    youngest: boolean;
    pred: link_t;
    source: link_t;
    cw: boolean;
    ccw: boolean;
    owner: boolean;
    code: code_t;
    memory_beat: flags_t;
    owner_beat: flags_t;
    writer_beat: flags_t;
    row: rows_t;
    reply_loaded: count_t;
    replied: boolean;
    write_loaded: count_t;
    written: count_t;
    since: since_t;
  end;

  bank_t: array [entry_t] of entry_r;

  out_r: record
    valid: boolean;
    kind: out_kind_t;
    entry: entry_t;
    beat: beat_t;
    value: value_t;
  end;

  transfer_r: record
    active: boolean;
    entry: entry_t;
    kind: out_kind_t;
    source: entry_t;
    next: count_t;
  end;

  credit_r: record
    valid: boolean;
    entry: entry_t;
  end;

  -- ghost: what the ring still owes an allocated entry, and the value its reply must carry
  due_r: record
    allocated: boolean;
    arrived: boolean;
    age: age_t;
    expect: value_t;
    cw: boolean;
    ccw: boolean;
    owner: boolean;
    code: code_t;
    memory_beat: flags_t;
    memory_value: rows_t;
    owner_beat: flags_t;
    writer_beat: flags_t;
  end;

var
  bank: bank_t;
  transfer: transfer_r;
  out: out_r;
  credit: credit_r;
  train_cw: train_r;
  train_ccw: train_r;
  beat_in: beat_in_r;
  bank_in: request_r;
  spine_request: request_r;
  spine_free: array [entry_t] of boolean;
  due: array [entry_t] of due_r;
  logical: array [line_t] of value_t;
  owned: array [line_t] of boolean;
  memory: array [line_t] of rows_t;
  phase: 0 .. 2;
  quiet: 0 .. DRAIN;

-- entry tables

function all_beats(flags: flags_t): boolean;
begin
  for b: beat_t do
    if !flags[b] then
      return false;
    end;
  end;
  return true;
end;

function all_false(flags: flags_t): boolean;
begin
  for b: beat_t do
    if flags[b] then
      return false;
    end;
  end;
  return true;
end;

function is_read(k: kind_t): boolean;
begin
  return k = RD_SHARED | k = RD_OWN;
end;

function status(x: entry_r): status_t;
begin
  switch x.kind
  case WR_BACK:
    if all_beats(x.writer_beat) then
      return HOLDS;
    end;
    if x.cw & x.ccw & x.code != OWNER then
      return CANCELLED;
    end;
    return PENDING;
  case UPGRADE:
    if !(x.cw & x.ccw) then
      return PENDING;
    end;
    if x.code = SHARED then
      return ENDS;
    end;
    if !x.owner then
      return CANCELLED;
    end;
    if all_beats(x.owner_beat) then
      return HOLDS;
    end;
    return PENDING;
  else
    return NOT_SOURCE;
  end;
end;

function writes_memory(x: entry_r): boolean;
begin
  if !(x.cw & x.ccw) then
    return false;
  end;
  if x.kind = WR_BACK then
    return x.code = OWNER;
  end;
  return x.kind = UPGRADE & x.code = NONE & x.owner;
end;

function line_buffered(x: entry_r): boolean;
begin
  if x.kind = WR_BACK then
    return all_beats(x.writer_beat);
  end;
  return all_beats(x.owner_beat);
end;

-- the line held for a follower of y, before the source update below
function follower_source(b: bank_t; y: entry_t): link_t;
begin
  switch b[y].kind
  case RD_SHARED:
    if SEARCH_WHOLE_CHAIN then
      return b[y].source;
    end;
    return ENTRIES;
  case RD_OWN:
    if SEARCH_ENDS_AT_NEW_OWNER then
      return ENTRIES;
    end;
    return b[y].source;
  else
    return y;
  end;
end;

-- a source that is cancelled hands over its own source, one that ends the search hands over none
procedure update_sources(var b: bank_t; retiring: link_t);
var
  p: link_t;
begin
  for pass := 1 to ENTRIES do
    for x: entry_t do
      if b[x].valid & b[x].source != ENTRIES then
        p := b[x].source;
        if p = retiring then
          b[x].source := ENTRIES;
        else
          switch status(b[p])
          case CANCELLED:
            cover "a source moves past a cancelled write-back" b[p].source != ENTRIES | ENTRIES < 3;
            if SEARCH_PASSES_CANCELLED then
              b[x].source := b[p].source;
            else
              b[x].source := ENTRIES;
            end;
          case ENDS:
            if SEARCH_ENDS_AT_NEW_OWNER then
              b[x].source := ENTRIES;
            else
              b[x].source := b[p].source;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function wanted(w: entry_t): boolean;
begin
  for x: entry_t do
    if bank[x].valid & bank[x].source = w then
      if is_read(bank[x].kind) & !bank[x].replied then
        return true;
      end;
      if PENDING_BLOCKS_RETIRE & status(bank[x]) = PENDING then
        return true;
      end;
    end;
  end;
  return false;
end;

function can_retire(e: entry_t): boolean;
begin
  alias x: bank[e] do
    if !x.valid | x.pred != ENTRIES | !x.cw | !x.ccw then
      return false;
    end;
    if is_read(x.kind) & RETIRE_WAITS_MEMORY & !all_beats(x.memory_beat) then
      return false;
    end;
    if x.owner & !all_beats(x.owner_beat) then
      return false;
    end;
    if writes_memory(x) & (x.written < BEATS | x.since < HOLD - 1) then
      return false;
    end;
    if x.kind != WR_BACK & !x.replied then
      return false;
    end;
    return !wanted(e);
  end;
end;

-- work for the output register: 0 none, 1 data reply, 2 header reply, 3 memory write
function work(e: entry_t): work_t;
begin
  alias x: bank[e] do
    if !x.valid then
      return 0;
    end;
    if is_read(x.kind) & x.reply_loaded = 0 then
      if x.source != ENTRIES then
        if status(bank[x.source]) = HOLDS & (x.kind = RD_SHARED | (x.cw & x.ccw)) then
          return 1;
        end;
      elsif x.pred = ENTRIES & x.cw & x.ccw then
        if x.owner then
          if all_beats(x.owner_beat) then
            return 1;
          end;
        elsif all_beats(x.memory_beat) then
          return 1;
        end;
      end;
    end;
    if x.kind = UPGRADE & x.reply_loaded = 0 & x.pred = ENTRIES & x.cw & x.ccw then
      if x.code = NONE then
        return 2;
      end;
      if !x.owner then
        return 2;
      end;
      if all_beats(x.owner_beat) then
        return 1;
      end;
    end;
    if writes_memory(x) & x.write_loaded = 0 & x.pred = ENTRIES & line_buffered(x) then
      return 3;
    end;
    return 0;
  end;
end;

-- start

startstate
begin
  undefine bank;
  for e: entry_t do
    bank[e].valid := false;
    spine_free[e] := true;
  end;
  undefine transfer;
  transfer.active := false;
  undefine out;
  out.valid := false;
  undefine credit;
  credit.valid := false;
  undefine train_cw;
  train_cw.valid := false;
  undefine train_ccw;
  train_ccw.valid := false;
  undefine beat_in;
  beat_in.valid := false;
  undefine bank_in;
  bank_in.valid := false;
  undefine spine_request;
  spine_request.valid := false;
  undefine due;
  for e: entry_t do
    due[e].allocated := false;
  end;
  for l: line_t do
    logical[l] := 0;
    owned[l] := false;
    for b: beat_t do
      memory[l][b] := 0;
    end;
  end;
  phase := 0;
  quiet := 0;
end;

-- the ring's inputs for this cycle, chosen one at a time; a step is skipped when the ring has nothing to bring
function trains_due(): boolean;
begin
  return exists e: entry_t do due[e].allocated & due[e].arrived & (due[e].cw | due[e].ccw) end;
end;

function beats_due(): boolean;
begin
  return exists e: entry_t do
    due[e].allocated & due[e].arrived
    & !(all_false(due[e].memory_beat) & all_false(due[e].owner_beat) & all_false(due[e].writer_beat))
  end;
end;

function owed(): boolean;
begin
  return exists e: entry_t do
    due[e].allocated
    & (due[e].cw | due[e].ccw
       | !(all_false(due[e].memory_beat) & all_false(due[e].owner_beat) & all_false(due[e].writer_beat)))
  end
  | train_cw.valid | train_ccw.valid | beat_in.valid;
end;

function idle(): boolean;
begin
  return (forall e: entry_t do !bank[e].valid end) & !spine_request.valid & !bank_in.valid & !out.valid;
end;

procedure next_phase();
begin
  if phase = 0 & !beats_due() then
    phase := 2;
  else
    phase := phase + 1;
  end;
end;

-- trains of one direction come back in ordering order, R cycles after their snoops
function first_due_cw(e: entry_t): boolean;
begin
  return !exists f: entry_t do due[f].allocated & due[f].cw & due[f].age < due[e].age end;
end;

function first_due_ccw(e: entry_t): boolean;
begin
  return !exists f: entry_t do due[f].allocated & due[f].ccw & due[f].age < due[e].age end;
end;

ruleset cw: link_t; ccw: link_t do
  rule "trains"
    phase = 0
    & (cw = ENTRIES | (due[cw].allocated & due[cw].arrived & due[cw].cw & first_due_cw(cw)))
    & (ccw = ENTRIES | (due[ccw].allocated & due[ccw].arrived & due[ccw].ccw & first_due_ccw(ccw)))
  ==>
  begin
    if cw != ENTRIES then
      train_cw.valid := true;
      train_cw.entry := cw;
      train_cw.owner := false;
      train_cw.code := due[cw].code;
      due[cw].cw := false;
    end;
    if ccw != ENTRIES then
      train_ccw.valid := true;
      train_ccw.entry := ccw;
      train_ccw.owner := due[ccw].owner;
      due[ccw].ccw := false;
    end;
    next_phase();
  end;
end;

ruleset pick: link_t; kind: beat_kind_t; b: beat_t do
  rule "beat"
    phase = 1
    & ((pick = ENTRIES & kind = MEM_DATA & b = 0)
       | (pick != ENTRIES & due[pick].allocated & due[pick].arrived
          & ((kind = MEM_DATA & due[pick].memory_beat[b])
             | (kind = OWNER_DATA & due[pick].owner_beat[b])
             | (kind = WB_DATA & due[pick].writer_beat[b]))))
  ==>
  begin
    if pick != ENTRIES then
      beat_in.valid := true;
      beat_in.entry := pick;
      beat_in.beat := b;
      beat_in.kind := kind;
      switch kind
      case MEM_DATA:
        beat_in.value := due[pick].memory_value[b];
        due[pick].memory_beat[b] := false;
      case OWNER_DATA:
        beat_in.value := due[pick].expect;
        due[pick].owner_beat[b] := false;
      case WB_DATA:
        beat_in.value := due[pick].expect;
        due[pick].writer_beat[b] := false;
      end;
    end;
    next_phase();
  end;
end;

ruleset choice: choice_t; line: line_t; handoff: boolean do
rule "cycle"
  phase = 2 & (handoff | out.valid)
  & ((choice = NO_REQUEST & line = 0) | (choice != NO_REQUEST & exists e: entry_t do spine_free[e] end))
  & (choice != ASK_WR_BACK | owned[line])
  & (UPGRADES | (choice != ASK_UPGRADE_SHARED & choice != ASK_UPGRADE_NONE))
==>
var
  next: bank_t;
  retiring: link_t;
  y: link_t;
  e: entry_t;
  k: work_t;
  stored: boolean;
  port_free: boolean;
  out_free: boolean;
  next_out: out_r;
  next_transfer: transfer_r;
  next_credit: credit_r;
  picked: link_t;
  ready: boolean;
begin
  ready := handoff;
  next := bank;
  cover "beat write stalls a line read" (transfer.active & beat_in.valid) | BEATS = 1;
  cover "reply stalled by the ring" out.valid & !ready;

  -- retire select
  retiring := ENTRIES;
  for r: entry_t do
    if retiring = ENTRIES & can_retire(r) then
      retiring := r;
    end;
  end;

  -- collector
  if train_cw.valid then
    assert bank[train_cw.entry].valid "train for a free entry";
    next[train_cw.entry].cw := true;
    next[train_cw.entry].code := train_cw.code;
    if train_cw.owner then
      next[train_cw.entry].owner := true;
    end;
  end;
  if train_ccw.valid then
    assert bank[train_ccw.entry].valid "train for a free entry";
    next[train_ccw.entry].ccw := true;
    if train_ccw.owner then
      next[train_ccw.entry].owner := true;
    end;
    if train_cw.valid & train_cw.entry = train_ccw.entry then
      cover "both trains of an entry in one cycle" true;
    end;
  end;

  -- line write, which has the port
  port_free := !beat_in.valid;
  if beat_in.valid then
    alias x: next[beat_in.entry] do
      assert bank[beat_in.entry].valid "beat for a free entry";
      switch beat_in.kind
      case MEM_DATA:
        assert is_read(x.kind) "memory beat not expected";
        x.memory_beat[beat_in.beat] := true;
        if x.owner_beat[beat_in.beat] then
          cover "memory beat after the owner beat" true;
        end;
        if !x.owner_beat[beat_in.beat] | !OWNER_BEATS_KEPT then
          x.row[beat_in.beat] := beat_in.value;
        end;
      case OWNER_DATA:
        assert x.kind != WR_BACK "owner beat not expected";
        x.owner_beat[beat_in.beat] := true;
        x.row[beat_in.beat] := beat_in.value;
      case WB_DATA:
        assert x.kind = WR_BACK "writer beat not expected";
        x.writer_beat[beat_in.beat] := true;
        x.row[beat_in.beat] := beat_in.value;
      end;
    end;
  end;

  -- output register
  out_free := !out.valid | ready;
  next_out := out;
  stored := false;
  if out.valid & ready then
    alias x: next[out.entry] do
      switch out.kind
      case MEM_WRITE:
        stored := true;
        x.written := x.written + 1;
        if x.written = BEATS then
          x.since := 0;
        end;
      case DATA_SHARED, DATA_OWN:
        assert out.value = due[out.entry].expect "reply does not carry the newest line";
        if out.beat = BEATS - 1 then
          x.replied := true;
        end;
      else
        x.replied := true;
      end;
    end;
    next_out.valid := false;
    undefine next_out.kind;
    undefine next_out.entry;
    undefine next_out.beat;
    undefine next_out.value;
  end;

  -- hold after the last memory write beat
  for w: entry_t do
    if bank[w].valid & bank[w].written = BEATS & bank[w].since < HOLD - 1 then
      next[w].since := bank[w].since + 1;
    end;
  end;

  -- line read and the next transfer
  next_transfer := transfer;
  if transfer.active then
    if port_free & out_free then
      next_out.valid := true;
      next_out.kind := transfer.kind;
      next_out.entry := transfer.entry;
      next_out.beat := transfer.next;
      next_out.value := bank[transfer.source].row[transfer.next];
      if transfer.kind = MEM_WRITE then
        next[transfer.entry].write_loaded := transfer.next + 1;
      else
        next[transfer.entry].reply_loaded := transfer.next + 1;
      end;
      if transfer.next = BEATS - 1 then
        undefine next_transfer;
        next_transfer.active := false;
      else
        next_transfer.next := transfer.next + 1;
      end;
    end;
  elsif out_free then
    picked := ENTRIES;
    for w: entry_t do
      if picked = ENTRIES & work(w) != 0 then
        picked := w;
      end;
    end;
    if picked != ENTRIES then
      e := picked;
      k := work(e);
      alias x: bank[e] do
        if k = 2 then
          next_out.valid := true;
          if x.code = NONE then
            next_out.kind := RETRY;
          else
            next_out.kind := COMPLETE;
          end;
          next_out.entry := e;
          next_out.beat := 0;
          undefine next_out.value;
          next[e].reply_loaded := 1;
        elsif port_free then
          next_transfer.active := true;
          next_transfer.entry := e;
          if k = 3 then
            next_transfer.kind := MEM_WRITE;
            next_transfer.source := e;
            next[e].write_loaded := 1;
          else
            if x.kind = RD_SHARED then
              next_transfer.kind := DATA_SHARED;
            else
              next_transfer.kind := DATA_OWN;
            end;
            if is_read(x.kind) & x.source != ENTRIES then
              next_transfer.source := x.source;
              cover "buffered read" true;
              cover "buffered read through an older read" x.source != x.pred | ENTRIES < 3;
              cover "read takes the line of an upgrade that lost its copy" bank[x.source].kind = UPGRADE | !UPGRADES;
            else
              next_transfer.source := e;
            end;
            next[e].reply_loaded := 1;
          end;
          next_out.valid := true;
          next_out.kind := next_transfer.kind;
          next_out.entry := e;
          next_out.beat := 0;
          next_out.value := bank[next_transfer.source].row[0];
          if BEATS > 1 then
            next_transfer.next := 1;
          else
            undefine next_transfer;
            next_transfer.active := false;
          end;
        end;
      end;
    end;
  end;

  -- arrival compare
  if bank_in.valid then
    e := bank_in.entry;
    assert !bank[e].valid "request for a live entry";
    y := ENTRIES;
    for w: entry_t do
      if bank[w].valid & bank[w].line = bank_in.line & bank[w].youngest then
        if bank[w].written = BEATS then
          cover "a request arrives while a write-back holds after its memory write" true;
        end;
        if w = retiring & COMPARE_SKIPS_RETIRING then
          cover "arrival in the cycle its youngest match retires" true;
        else
          assert y = ENTRIES "two youngest entries of one line";
          y := w;
        end;
      end;
    end;
    undefine next[e];
    next[e].valid := true;
    next[e].kind := bank_in.kind;
    next[e].line := bank_in.line;
    next[e].youngest := true;
    next[e].pred := y;
    next[e].source := ENTRIES;
    if y != ENTRIES then
      cover "a request arrives behind a new owner that took a buffered line"
        (bank[y].kind = RD_OWN & bank[y].source != ENTRIES) | ENTRIES < 3;
      next[y].youngest := false;
      next[e].source := follower_source(next, y);
    end;
    next[e].cw := false;
    next[e].ccw := false;
    next[e].owner := false;
    for b: beat_t do
      next[e].memory_beat[b] := false;
      next[e].owner_beat[b] := false;
      next[e].writer_beat[b] := false;
    end;
    next[e].reply_loaded := 0;
    next[e].replied := false;
    next[e].write_loaded := 0;
    next[e].written := 0;
    due[e].arrived := true;
  end;

  -- retire
  undefine next_credit;
  next_credit.valid := false;
  if retiring != ENTRIES then
    for b: beat_t do
      assert !due[retiring].memory_beat[b] & !due[retiring].owner_beat[b] & !due[retiring].writer_beat[b]
        "entry retires with a beat still to arrive";
    end;
    assert !due[retiring].cw & !due[retiring].ccw "entry retires with a train still to arrive";
    assert !(beat_in.valid & beat_in.entry = retiring) "entry retires with a beat still to arrive";
    assert !(train_cw.valid & train_cw.entry = retiring) & !(train_ccw.valid & train_ccw.entry = retiring)
      "entry retires with a train still to arrive";
    for w: entry_t do
      if bank[w].valid & bank[w].line = bank[retiring].line & w != retiring then
        assert due[w].age > due[retiring].age "entry retires ahead of an older entry of its line";
      end;
      if bank[w].valid & bank[w].pred = retiring then
        next[w].pred := ENTRIES;
      end;
    end;
    for w: entry_t do
      if due[w].allocated & due[w].age > due[retiring].age then
        due[w].age := due[w].age - 1;
      end;
    end;
    undefine next[retiring];
    next[retiring].valid := false;
    undefine due[retiring];
    due[retiring].allocated := false;
    next_credit.valid := true;
    next_credit.entry := retiring;
  end;
  update_sources(next, retiring);

  -- inputs are used
  undefine train_cw;
  train_cw.valid := false;
  undefine train_ccw;
  train_ccw.valid := false;
  undefine beat_in;
  beat_in.valid := false;

  -- spine: ordering, crossbar register, credit
  bank_in := spine_request;
  undefine spine_request;
  spine_request.valid := false;
  if choice != NO_REQUEST then
    e := 0;
    while !spine_free[e] do
      e := e + 1;
    end;
    spine_free[e] := false;
    spine_request.valid := true;
    spine_request.entry := e;
    spine_request.line := line;
    alias d: due[e] do
      undefine d;
      d.allocated := true;
      d.arrived := false;
      d.age := 0;
      for w: entry_t do
        if w != e & due[w].allocated then
          d.age := d.age + 1;
        end;
      end;
      d.expect := logical[line];
      d.cw := true;
      d.ccw := true;
      d.owner := owned[line];
      for b: beat_t do
        d.memory_beat[b] := false;
        d.owner_beat[b] := owned[line];
        d.writer_beat[b] := false;
      end;
      switch choice
      case ASK_RD_SHARED:
        spine_request.kind := RD_SHARED;
        d.code := NONE;
      case ASK_RD_OWN:
        spine_request.kind := RD_OWN;
        d.code := NONE;
        owned[line] := true;
        logical[line] := (logical[line] + 1) % VALUES;
      case ASK_UPGRADE_SHARED:
        spine_request.kind := UPGRADE;
        d.code := SHARED;
        owned[line] := true;
        logical[line] := (logical[line] + 1) % VALUES;
      case ASK_UPGRADE_NONE:
        spine_request.kind := UPGRADE;
        d.code := NONE;
        owned[line] := false;
      case ASK_WR_BACK:
        spine_request.kind := WR_BACK;
        d.code := OWNER;
        d.owner := false;
        for b: beat_t do
          d.owner_beat[b] := false;
          d.writer_beat[b] := true;
        end;
        owned[line] := false;
      case ASK_WR_BACK_LOST:
        spine_request.kind := WR_BACK;
        d.code := NONE;
        d.owner := false;
        for b: beat_t do
          d.owner_beat[b] := false;
        end;
      end;
      if is_read(spine_request.kind) then
        for b: beat_t do
          d.memory_beat[b] := true;
          d.memory_value[b] := memory[line][b];
        end;
      end;
    end;
  end;
  if credit.valid then
    spine_free[credit.entry] := true;
  end;

  -- memory changes after the snapshot of this cycle, so a snoop sharing the slot of the beat reads first
  if stored then
    memory[bank[out.entry].line][out.beat] := out.value;
  end;

  bank := next;
  out := next_out;
  transfer := next_transfer;
  credit := next_credit;
  -- with nothing owed by the ring and no stall, the bank must drain
  if choice != NO_REQUEST | (out.valid & !ready) | idle() | owed() then
    quiet := 0;
  else
    quiet := quiet + 1;
    assert quiet < DRAIN "bank does not drain with every train and beat delivered";
  end;

  if trains_due() then
    phase := 0;
  elsif beats_due() then
    phase := 1;
  else
    phase := 2;
  end;
end;
end;

-- properties

invariant "chains in ordering order"
  forall e: entry_t do
    bank[e].valid ->
      (bank[e].pred = ENTRIES
        -> !exists f: entry_t do bank[f].valid & bank[f].line = bank[e].line & due[f].age < due[e].age end)
      & (bank[e].pred != ENTRIES
        -> (bank[bank[e].pred].valid & bank[bank[e].pred].line = bank[e].line
            & due[bank[e].pred].age < due[e].age
            & !exists f: entry_t do
                bank[f].valid & bank[f].line = bank[e].line
                & due[f].age > due[bank[e].pred].age & due[f].age < due[e].age end))
  end;

invariant "the youngest flag marks the newest entry of a line"
  forall e: entry_t do
    bank[e].valid ->
      (bank[e].youngest =
        !exists f: entry_t do bank[f].valid & bank[f].line = bank[e].line & due[f].age > due[e].age end)
  end;

invariant "sources name live lines"
  forall e: entry_t do
    bank[e].valid & bank[e].source != ENTRIES ->
      (bank[bank[e].source].valid
       & (status(bank[bank[e].source]) = PENDING | status(bank[bank[e].source]) = HOLDS)
       & due[bank[e].source].age < due[e].age)
  end;

invariant "a live entry was ordered"
  forall e: entry_t do
    bank[e].valid -> due[e].allocated & !spine_free[e]
  end;
