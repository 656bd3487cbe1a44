const
  STOPS: 3;
  R_0: 6;
  R_1: 6;
  CLAIM_LIMIT_0: 2;
  CLAIM_LIMIT_1: 2;
  QUEUE: 2;
  RSV: 0;
  -- other cw request slots at a home's output: 0 all empty, 1 any, 2 all carry a request
  REQUESTS: 1;
  RESETS: 1;
  LIMIT_WRITES: false;
  ANY_START_CLAIMS: true;
  WAIT_CHECK: false;
  WAIT_BOUND: 12;
  PROGRESS_BOUND: 0;

  -- claim rules; a run that sets one false must fail
  SEND_NEEDS_CLAIM: true;
  KEEP_WHILE_DUE: true;
  RELEASE_WHEN_STUCK: true;
  OWN_CLAIM_FREE: true;

  SLOTS: 2 * STOPS;
  ACTIVE_WINDOW: SLOTS;
  STUCK_WINDOW: 2 * SLOTS;
  DRAIN: 2 * SLOTS - 1;
  RESET_CYCLES: 2 * SLOTS;

type
  home_t: 0 .. 1;
  slot_t: 0 .. SLOTS - 1;
  count_t: 0 .. SLOTS;
  claim_t: enum { FREE, NO_STOP, BY_0, BY_1 };
  flags_t: array [slot_t] of boolean;

  home_r: record
    held: flags_t;
    due_next: flags_t;
    due_later: flags_t;
    waiting: 0 .. QUEUE;
    ordered: boolean;
    quiet: 0 .. DRAIN;
    blocked: 0 .. WAIT_BOUND;
    reset_left: 0 .. RESET_CYCLES;
    limit: 1 .. SLOTS;
  end;

var
  home: array [home_t] of home_r;
  claim: array [slot_t] of claim_t;
  phase: slot_t;
  sent_0_last: boolean;
  sent_0_before: boolean;
  read_by_1: flags_t;
  resets_left: 0 .. RESETS;
  running: boolean;
  settled: 0 .. SLOTS;
  stalled: 0 .. PROGRESS_BOUND;

-- slot arithmetic

function own(h: home_t): claim_t;
begin
  if h = 0 then
    return BY_0;
  end;
  return BY_1;
end;

function r_of(h: home_t): 0 .. 63;
begin
  if h = 0 then
    return R_0;
  end;
  return R_1;
end;

function limit_of(h: home_t): count_t;
begin
  if h = 0 then
    return CLAIM_LIMIT_0;
  end;
  return CLAIM_LIMIT_1;
end;

-- home h sits at stop h, so the ccw slot on its input in cycle t is (t + 2h) mod SLOTS
function input_slot(h: home_t; t: 0 .. 4 * SLOTS + 63): slot_t;
begin
  return (t + 2 * h) % SLOTS;
end;

function return_slot(h: home_t; t: slot_t): slot_t;
begin
  return input_slot(h, t + r_of(h));
end;

-- the rsv request slot is on home 0's cw output in cycles RSV + 2 and on home 1's in RSV + 4
function rsv_cycle(h: home_t; t: slot_t): boolean;
begin
  return t = (RSV + 2 + 2 * h) % SLOTS;
end;

function holds(h: home_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if home[h].held[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function active(h: home_t): boolean;
begin
  return home[h].waiting > 0 | home[h].quiet < ACTIVE_WINDOW - 1;
end;

function stuck(h: home_t): boolean;
begin
  return home[h].blocked >= STUCK_WINDOW;
end;

function in_reset(h: home_t): boolean;
begin
  return home[h].reset_left > 0;
end;

-- the request slot at home h's output is empty in this cycle
function slot_empty(h: home_t; requester_empty: boolean): boolean;
begin
  if h = 1 & sent_0_before then
    return false;
  end;
  if rsv_cycle(h, phase) then
    return true;
  end;
  switch REQUESTS
  case 0:
    return true;
  case 1:
    return requester_empty;
  else
    return false;
  end;
end;

function free_to(h: home_t; c: claim_t): boolean;
begin
  if c = FREE | c = NO_STOP then
    return true;
  end;
  return c = own(h) & OWN_CLAIM_FREE;
end;

function eligible(h: home_t): boolean;
begin
  return !in_reset(h) & QUEUE - home[h].waiting - (home[h].ordered ? 1 : 0) >= 2;
end;

-- one pass of a ccw slot at home h, on its input in cycle phase - 2 and on its output in cycle phase
procedure pass(h: home_t; s: slot_t; count: count_t; now_active: boolean; now_stuck: boolean);
var
  arrival: boolean;
  due: boolean;
  release: boolean;
begin
  alias x: home[h] do
    arrival := x.due_next[s];
    x.due_next[s] := x.due_later[s];
    x.due_later[s] := false;
    due := x.due_next[s];

    -- two trains in one slot
    if h = 1 then
      read_by_1[s] := arrival;
    else
      if arrival then
        assert !read_by_1[s] "two trains in one response slot";
      end;
      read_by_1[s] := false;
    end;

    if in_reset(h) then
      return;
    end;

    -- rule 1
    if x.held[s] then
      cover "slot kept for a train due" due | (R_0 + 2 < SLOTS & R_1 + 2 < SLOTS);
      release := (!due | !KEEP_WHILE_DUE)
                 & (!now_active | (now_stuck & RELEASE_WHEN_STUCK) | count > x.limit);
      if release then
        cover "slot released while stuck" now_active & now_stuck & count <= x.limit | REQUESTS = 0;
        cover "slot released over the limit" now_active & !now_stuck & count > x.limit | !LIMIT_WRITES;
        claim[s] := FREE;
        x.held[s] := false;
      end;
      return;
    end;

    -- rule 2
    if free_to(h, claim[s]) then
      cover "claim naming no stop cleared" claim[s] = NO_STOP | !ANY_START_CLAIMS;
      cover "own claim from before a reset taken again"
        claim[s] = own(h) & now_active & count < x.limit | (!ANY_START_CLAIMS & RESETS = 0);
      if now_active & count < x.limit then
        claim[s] := own(h);
        x.held[s] := true;
      else
        claim[s] := FREE;
      end;
      return;
    end;

    -- rule 3 passes the other home's claim
  end;
end;

startstate
begin
  for h: home_t do
    for s: slot_t do
      home[h].held[s] := false;
      home[h].due_next[s] := false;
      home[h].due_later[s] := false;
    end;
    home[h].waiting := 0;
    home[h].ordered := false;
    home[h].quiet := DRAIN;
    home[h].blocked := 0;
    home[h].reset_left := 0;
    home[h].limit := limit_of(h);
  end;
  for s: slot_t do
    claim[s] := FREE;
    read_by_1[s] := false;
  end;
  phase := 0;
  sent_0_last := false;
  sent_0_before := false;
  resets_left := RESETS;
  running := false;
  settled := 0;
  stalled := 0;
end;

-- claims left by power-up or by a reset of both homes
ruleset s: slot_t; c: claim_t do
  rule "start claim"
    ANY_START_CLAIMS & !running & claim[s] = FREE & c != FREE
  ==>
  begin
    claim[s] := c;
  end;
end;

ruleset h: home_t do
  rule "reset"
    resets_left > 0 & !in_reset(0) & !in_reset(1)
  ==>
  begin
    alias x: home[h] do
      for s: slot_t do
        x.held[s] := false;
      end;
      x.waiting := 0;
      x.ordered := false;
      x.quiet := DRAIN;
      x.blocked := 0;
      x.reset_left := RESET_CYCLES;
      x.limit := limit_of(h);
    end;
    resets_left := resets_left - 1;
    settled := 0;
  end;

  rule "limit written"
    LIMIT_WRITES & limit_of(h) > 1 & !in_reset(h)
  ==>
  begin
    if home[h].limit = 1 then
      home[h].limit := limit_of(h);
    else
      home[h].limit := 1;
    end;
  end;
end;

-- one clock cycle: ordering, snoops sent, and one ccw slot passing each home
ruleset order_0: boolean; order_1: boolean; empty_0: boolean; empty_1: boolean do
  rule "cycle"
    (!order_0 | eligible(0)) & (!order_1 | eligible(1))
    & (!empty_0 | (REQUESTS = 1 & home[0].waiting > 0 & !rsv_cycle(0, phase)))
    & (!empty_1 | (REQUESTS = 1 & home[1].waiting > 0 & !rsv_cycle(1, phase) & !sent_0_before))
  ==>
  var
    was_waiting: array [home_t] of boolean;
    sent: array [home_t] of boolean;
    count: array [home_t] of count_t;
    now_active: array [home_t] of boolean;
    now_stuck: array [home_t] of boolean;
    s: slot_t;
    passes: 1 .. 2;
    resetting: boolean;
  begin
    resetting := in_reset(0) | in_reset(1);

    -- snoops sent in this cycle
    for h: home_t do
      was_waiting[h] := home[h].waiting > 0;
      now_active[h] := active(h);
      now_stuck[h] := stuck(h);
      count[h] := holds(h);
      sent[h] := false;
      if !in_reset(h) & was_waiting[h] & slot_empty(h, h = 0 ? empty_0 : empty_1) then
        s := return_slot(h, phase);
        if home[h].held[s] | !SEND_NEEDS_CLAIM then
          sent[h] := true;
          home[h].waiting := home[h].waiting - 1;
          passes := (r_of(h) + 2) / SLOTS + 1;
          if passes = 1 then
            assert !home[h].due_next[s] "two trains of one home in one slot";
            home[h].due_next[s] := true;
          else
            assert !home[h].due_later[s] "two trains of one home in one slot";
            home[h].due_later[s] := true;
          end;
        end;
      end;
    end;

    s := return_slot(0, phase);
    cover "home 0 kept from a slot in which a train of home 1 is due"
      was_waiting[0] & !in_reset(0) & slot_empty(0, empty_0) & claim[s] = BY_1
      & (home[1].due_next[s] | home[1].due_later[s]) | REQUESTS = 2;
    cover "a home is stuck" now_stuck[0] | now_stuck[1] | REQUESTS = 0;

    -- the slot passing each home
    pass(1, input_slot(1, phase + SLOTS - 2), count[1], now_active[1], now_stuck[1]);
    pass(0, input_slot(0, phase + SLOTS - 2), count[0], now_active[0], now_stuck[0]);

    -- queues and windows
    for h: home_t do
      alias x: home[h] do
        if was_waiting[h] & !sent[h] then
          if x.blocked < WAIT_BOUND then
            x.blocked := x.blocked + 1;
          end;
        else
          x.blocked := 0;
        end;
        if was_waiting[h] then
          x.quiet := 0;
        elsif x.quiet < DRAIN then
          x.quiet := x.quiet + 1;
        end;
        if x.ordered then
          x.waiting := x.waiting + 1;
        end;
        x.ordered := h = 0 ? order_0 : order_1;
        if x.reset_left > 0 then
          x.reset_left := x.reset_left - 1;
          if x.reset_left = 0 then
            assert forall s: slot_t do !x.due_next[s] & !x.due_later[s] end "train from before the reset still due";
          end;
        end;
      end;
    end;

    -- rotations since start or the end of the last reset, and cycles with a snoop waiting and none sent
    if resetting then
      settled := 0;
    elsif settled < SLOTS then
      settled := settled + 1;
    end;
    if PROGRESS_BOUND > 0 then
      if (was_waiting[0] | was_waiting[1]) & !sent[0] & !sent[1] then
        if stalled < PROGRESS_BOUND then
          stalled := stalled + 1;
        end;
      else
        stalled := 0;
      end;
    end;

    sent_0_before := sent_0_last;
    sent_0_last := sent[0];
    phase := (phase + 1) % SLOTS;
    running := true;
  end;
end;

invariant "a held slot carries the home's claim"
  forall h: home_t do forall s: slot_t do home[h].held[s] -> claim[s] = own(h) end end;

invariant "at most CLAIM_LIMIT slots held"
  forall h: home_t do holds(h) <= limit_of(h) end;

-- a bound below STUCK_WINDOW is only sound while the check is on, because it fails before a home could be stuck
invariant "a waiting snoop leaves within the bound"
  (!WAIT_CHECK & WAIT_BOUND >= STUCK_WINDOW) | (WAIT_CHECK & forall h: home_t do home[h].blocked < WAIT_BOUND end);

invariant "some home sends within the bound"
  PROGRESS_BOUND = 0 | stalled < PROGRESS_BOUND;

-- every home passes every slot once in a rotation, so no claim is left over from power-up or a reset after that
invariant "stale claims gone after a rotation"
  settled < SLOTS
  | forall s: slot_t do
      claim[s] != NO_STOP & (claim[s] = BY_0 -> home[0].held[s]) & (claim[s] = BY_1 -> home[1].held[s])
    end;

-- a home whose last snoop waited in cycle u releases its last slot in cycle u + 2 * SLOTS - 1 at the latest
invariant "every slot released after draining"
  forall h: home_t do home[h].quiet = DRAIN -> holds(h) = 0 end;
