-- one ordering domain of a reorder slice, one message at a time

const
  RING: 4;
  SEQS: 16;
  HALF: 8;
  RUN_WINDOW: 3;
  RUN_MAX: 2;
  GRANTS: 2;
  FLIGHT: 4;
  AHEAD_RECORD: true;

type
  seq_t: 0..SEQS-1;
  offset_t: 0..SEQS-1;
  slot_t: 0..RING-1;
  count_t: 0..RING;
  slot_state_t: enum { EMPTY, FILLED, SKIPPED };
  kind_t: enum { DESCRIPTOR, NOTICE };
  fate_t: enum { OPEN, PASSED };
  live_t: array [seq_t] of boolean;
  kind_array_t: array [seq_t] of kind_t;
  flight_t: array [seq_t] of 0..2;
  fate_array_t: array [seq_t] of fate_t;
  slot_array_t: array [slot_t] of slot_state_t;
  held_array_t: array [slot_t] of seq_t;
  pass_t: enum { RELEASED, SKIP_RETIRED, TIMED_OUT, JUMPED };

var
  -- slice
  slot: slot_array_t;
  held: held_array_t;
  expected: seq_t;
  ahead_valid: boolean;
  ahead_seq: seq_t;
  grants: 0..GRANTS;

  -- engines and bookkeeping per sequence number
  next_seq: seq_t;
  live: live_t;
  kind: kind_array_t;
  flight: flight_t;
  stored: live_t;
  fate: fate_array_t;
  lost_used: boolean;
  duplicate_used: boolean;
  quiet: boolean;

function offset(s: seq_t): offset_t;
begin
  return (s + SEQS - expected) % SEQS;
end;

function head(): slot_t;
begin
  return expected % RING;
end;

function ring_busy(): boolean;
begin
  return exists i: slot_t do slot[i] != EMPTY endexists;
end;

function run_count(): count_t;
var
  count: count_t;
  open: boolean;
  index: slot_t;
begin
  count := 0;
  open := true;
  for i := 0 to RUN_WINDOW - 1 do
    index := (expected + i) % RING;
    if open & slot[index] = EMPTY then
      open := false;
    end;
    if open & slot[index] = FILLED then
      count := count + 1;
    end;
  end;
  if count > RUN_MAX then
    count := RUN_MAX;
  end;
  return count;
end;

function stretch_filled(): count_t;
var
  count: count_t;
  open: boolean;
  index: slot_t;
begin
  count := 0;
  open := true;
  for i := 0 to RING - 1 do
    index := (expected + i) % RING;
    if open & slot[index] = EMPTY then
      open := false;
    end;
    if open & slot[index] = FILLED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- bookkeeping
procedure settle(s: seq_t);
begin
  if live[s] & fate[s] = OPEN & flight[s] = 0 & !stored[s] then
    undefine kind[s];
  end;
  if live[s] & fate[s] != OPEN & flight[s] = 0 then
    live[s] := false;
    undefine flight[s];
    undefine fate[s];
  end;
end;

procedure pass(s: seq_t; how: pass_t);
begin
  assert live[s] "expected sequence passes a number never issued";
  assert fate[s] = OPEN "sequence passed twice";
  switch how
  case RELEASED:
    assert stored[s] & kind[s] = DESCRIPTOR "release without a stored descriptor";
  case SKIP_RETIRED:
    assert stored[s] & kind[s] = NOTICE "skip without a stored drop notice";
  else
    assert !stored[s] "stored descriptor or notice discarded by a loss";
  endswitch;
  fate[s] := PASSED;
  undefine kind[s];
  undefine stored[s];
  settle(s);
end;

procedure check_record();
begin
  if ahead_valid then
    if offset(ahead_seq) = 0 | offset(ahead_seq) >= HALF then
      ahead_valid := false;
      undefine ahead_seq;
    end;
  end;
end;

procedure advance(how: pass_t);
begin
  slot[head()] := EMPTY;
  undefine held[head()];
  pass(expected, how);
  expected := (expected + 1) % SEQS;
  check_record();
end;

-- slot rules
procedure accept(s: seq_t);
var
  index: slot_t;
begin
  index := s % RING;
  if offset(s) >= RING then
    if AHEAD_RECORD & offset(s) < HALF then
      if !ahead_valid then
        ahead_valid := true;
        ahead_seq := s;
      elsif offset(s) > offset(ahead_seq) then
        ahead_seq := s;
      end;
    end;
  elsif slot[index] != EMPTY then
  else
    assert fate[s] = OPEN & !stored[s] "sequence stored twice";
    stored[s] := true;
    held[index] := s;
    if kind[s] = NOTICE then
      slot[index] := SKIPPED;
    else
      slot[index] := FILLED;
    end;
  end;
end;

-- Every sequence number is renamed down by the expected sequence after each
-- move of the head, and the slots are rotated with it. The rules do not
-- change under that shift, so states that differ only by it are stored once.
procedure normalize();
var
  old_live: live_t;
  old_kind: kind_array_t;
  old_flight: flight_t;
  old_stored: live_t;
  old_fate: fate_array_t;
  old_slot: slot_array_t;
  old_held: held_array_t;
  from: seq_t;
  shift: seq_t;
begin
  shift := expected;
  if shift != 0 then
    old_live := live;
    old_kind := kind;
    old_flight := flight;
    old_stored := stored;
    old_fate := fate;
    old_slot := slot;
    old_held := held;
    for s: seq_t do
      from := (s + shift) % SEQS;
      live[s] := old_live[from];
      if isundefined(old_kind[from]) then undefine kind[s]; else kind[s] := old_kind[from]; end;
      if isundefined(old_flight[from]) then undefine flight[s]; else flight[s] := old_flight[from]; end;
      if isundefined(old_stored[from]) then undefine stored[s]; else stored[s] := old_stored[from]; end;
      if isundefined(old_fate[from]) then undefine fate[s]; else fate[s] := old_fate[from]; end;
    end;
    for i: slot_t do
      from := (i + shift) % RING;
      slot[i] := old_slot[from];
      if old_slot[from] = EMPTY then
        undefine held[i];
      else
        held[i] := (old_held[from] + SEQS - shift) % SEQS;
      end;
    end;
    if ahead_valid then
      ahead_seq := (ahead_seq + SEQS - shift) % SEQS;
    end;
    next_seq := (next_seq + SEQS - shift) % SEQS;
    expected := 0;
  end;
end;

function in_flight(): 0..SEQS * 2;
var
  count: 0..SEQS * 2;
begin
  count := 0;
  for s: seq_t do
    if live[s] then
      count := count + flight[s];
    end;
  end;
  return count;
end;

startstate
begin
  for i: slot_t do
    slot[i] := EMPTY;
    undefine held[i];
  end;
  expected := 0;
  ahead_valid := false;
  undefine ahead_seq;
  grants := 0;
  next_seq := 0;
  for s: seq_t do
    live[s] := false;
    undefine kind[s];
    undefine flight[s];
    undefine stored[s];
    undefine fate[s];
  end;
  lost_used := false;
  duplicate_used := false;
  quiet := false;
end;

-- engines
ruleset k: kind_t do
  rule "issue"
    !quiet & !live[next_seq] & in_flight() < FLIGHT &
    forall s: seq_t do live[s] -> (next_seq + SEQS - s) % SEQS < HALF endforall
  ==>
  begin
    live[next_seq] := true;
    kind[next_seq] := k;
    flight[next_seq] := 1;
    stored[next_seq] := false;
    fate[next_seq] := OPEN;
    next_seq := (next_seq + 1) % SEQS;
  end;
end;

ruleset s: seq_t do
  rule "arrive"
    live[s] & flight[s] > 0
  ==>
  begin
    flight[s] := flight[s] - 1;
    accept(s);
    settle(s);
  end;

  rule "lose"
    live[s] & flight[s] > 0 & !lost_used
  ==>
  begin
    flight[s] := flight[s] - 1;
    lost_used := true;
    settle(s);
  end;

  rule "duplicate"
    !quiet & live[s] & flight[s] = 1 & !duplicate_used & in_flight() < FLIGHT
  ==>
  begin
    flight[s] := flight[s] + 1;
    duplicate_used := true;
  end;
end;

-- From here on no new sequence number is issued. Every state must then reach
-- one that is resolved, or else it has no enabled rule and is reported as a
-- deadlock. A resolved domain is caught up, or waits with an empty ring for a
-- number that the next issued completion would bring into the window.
rule "engines go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "resolved"
  quiet & grants = 0 & !ring_busy() &
  (next_seq + SEQS - expected) % SEQS < RING &
  forall s: seq_t do live[s] -> flight[s] = 0 endforall
==>
begin
end;

-- release partition
rule "grant"
  grants < GRANTS & run_count() > grants
==>
begin
  grants := grants + 1;
end;

rule "pop"
  grants > 0
==>
var
  found: boolean;
  popped: seq_t;
begin
  grants := grants - 1;
  found := false;
  while !found do
    switch slot[head()]
    case EMPTY:
      error "grant for a domain with no filled slot";
    case SKIPPED:
      advance(SKIP_RETIRED);
    case FILLED:
      popped := expected;
      assert held[head()] = popped "released descriptor belongs to another sequence";
      advance(RELEASED);
      found := true;
    endswitch;
  end;
  for s: seq_t do
    if live[s] then
      if (popped + SEQS - s) % SEQS < HALF & s != popped then
        assert fate[s] != OPEN "release overtakes an earlier sequence";
      end;
    end;
  end;
  while slot[head()] = SKIPPED do
    advance(SKIP_RETIRED);
  end;
  normalize();
end;

-- slice maintenance
rule "retire skipped head"
  slot[head()] = SKIPPED
==>
begin
  advance(SKIP_RETIRED);
  normalize();
end;

rule "loss timer expires"
  slot[head()] = EMPTY & (ring_busy() | ahead_valid)
==>
var
  target: seq_t;
begin
  if ring_busy() then
    advance(TIMED_OUT);
  else
    target := (ahead_seq + 1) % SEQS;
    while expected != target do
      pass(expected, JUMPED);
      expected := (expected + 1) % SEQS;
    end;
    ahead_valid := false;
    undefine ahead_seq;
  end;
  normalize();
end;

-- properties
invariant "one sequence per slot"
  forall i: slot_t do
    slot[i] != EMPTY ->
      (offset(held[i]) < RING & held[i] % RING = i & live[held[i]] &
       fate[held[i]] = OPEN & stored[held[i]])
  endforall;

invariant "stored sequences stay in the ring"
  forall s: seq_t do
    (live[s] & fate[s] = OPEN & stored[s]) ->
      (slot[s % RING] != EMPTY & held[s % RING] = s)
  endforall;

invariant "passed numbers lie behind the expected sequence"
  forall s: seq_t do
    live[s] -> ((fate[s] = OPEN) = (offset(s) < HALF))
  endforall;

invariant "outstanding grants are covered by filled slots"
  grants <= stretch_filled();

invariant "ahead record lies ahead of the window"
  ahead_valid -> (live[ahead_seq] & offset(ahead_seq) > 0 & offset(ahead_seq) < HALF);
