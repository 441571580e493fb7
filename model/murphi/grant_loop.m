-- grant, run report and return loop between the slices and the release
-- partition, one rule firing per core cycle

const
  SLICES: 2;
  LOCALS: 1;
  DOMAINS: SLICES * LOCALS;
  RUN_MAX: 5;
  FILL_MAX: RUN_MAX + 1;
  INFLIGHT_WINDOW: 4;
  HISTORY: 6;
  STAGING: 8;
  BURST: 2;
  ROOM_COUNTS_INFLIGHT: true;
  LOSSES: false;
  LOSS_WAIT_MAX: SLICES;

type
  slice_t: 0..SLICES-1;
  local_t: 0..LOCALS-1;
  domain_t: 0..DOMAINS-1;
  fill_t: 0..FILL_MAX;
  run_t: 0..RUN_MAX;
  age_t: 0..HISTORY-1;
  occupancy_t: 0..STAGING;
  burst_t: 0..BURST;
  grant_t: record
    valid: boolean;
    domain: domain_t;
  end;
  stage_t: record
    valid: boolean;
    local: local_t;
  end;
  stage_array_t: array [slice_t] of stage_t;
  fill_array_t: array [domain_t] of fill_t;
  run_array_t: array [domain_t] of run_t;
  flag_array_t: array [slice_t] of boolean;
  wait_array_t: array [slice_t] of 0..LOSS_WAIT_MAX;

var
  -- slices
  filled: fill_array_t;
  report: run_array_t;
  slice_grant: stage_array_t;
  read: stage_array_t;
  capture: stage_array_t;
  returned: stage_array_t;
  token_in: flag_array_t;
  pending: flag_array_t;
  declared: flag_array_t;
  loss_valid: flag_array_t;

  -- release partition
  seen: run_array_t;
  history: array [age_t] of grant_t;
  release_return: grant_t;
  staging: occupancy_t;
  last: domain_t;
  burst: burst_t;
  token: flag_array_t;
  token_next: slice_t;

  -- cycles an expired timer has waited for the token
  waited: wait_array_t;

function slice_of(d: domain_t): slice_t;
begin
  return d % SLICES;
end;

function local_of(d: domain_t): local_t;
begin
  return d / SLICES;
end;

function domain_of(s: slice_t; l: local_t): domain_t;
begin
  return l * SLICES + s;
end;

function in_flight(d: domain_t): 0..HISTORY;
var
  count: 0..HISTORY;
begin
  count := 0;
  for k := 0 to INFLIGHT_WINDOW - 1 do
    if history[k].valid then
      if history[k].domain = d then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function outstanding(): 0..HISTORY;
var
  count: 0..HISTORY;
begin
  count := 0;
  for k: age_t do
    if history[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function available(d: domain_t): boolean;
begin
  return seen[d] > in_flight(d);
end;

procedure idle_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.local;
end;

procedure idle_grant(var grant: grant_t);
begin
  grant.valid := false;
  undefine grant.domain;
end;

startstate
begin
  for d: domain_t do
    filled[d] := 0;
    report[d] := 0;
    seen[d] := 0;
  end;
  for s: slice_t do
    idle_stage(slice_grant[s]);
    idle_stage(read[s]);
    idle_stage(capture[s]);
    idle_stage(returned[s]);
    token_in[s] := false;
    pending[s] := false;
    declared[s] := false;
    loss_valid[s] := false;
    token[s] := false;
    waited[s] := 0;
  end;
  for k: age_t do
    idle_grant(history[k]);
  end;
  idle_grant(release_return);
  staging := 0;
  last := DOMAINS - 1;
  burst := 0;
  token_next := 0;
end;

-- The inputs of one cycle: at most one arrival over all slices (arrival =
-- DOMAINS for none), a credit for the staging read, and at most one loss
-- timer expiring (expiry = SLICES for none). The loss token does not touch
-- the grant loop, so it is checked on its own with LOSSES set, while no
-- completion arrives, to keep the state space small.
ruleset arrival: 0..DOMAINS; credit: boolean; expiry: 0..SLICES do
  rule "cycle"
    (arrival = DOMAINS | filled[arrival] < FILL_MAX) &
    (LOSSES -> (arrival = DOMAINS & credit)) &
    (!LOSSES -> expiry = SLICES)
  ==>
  var
    winner: grant_t;
    keep: boolean;
    room: boolean;
    candidate: domain_t;
    new_filled: fill_array_t;
    new_slice_grant: stage_array_t;
    merged: grant_t;
    returns: 0..SLICES;
    losses: 0..SLICES;
    write: boolean;
  begin
    -- arbiter
    idle_grant(winner);
    keep := false;
    if ROOM_COUNTS_INFLIGHT then
      room := STAGING - staging >= outstanding() + 1;
    else
      room := STAGING - staging >= 1;
    end;
    if room then
      if available(last) & burst < BURST then
        winner.valid := true;
        winner.domain := last;
        keep := true;
      else
        for k := 1 to DOMAINS do
          candidate := (last + k) % DOMAINS;
          if !winner.valid & available(candidate) then
            winner.valid := true;
            winner.domain := candidate;
          end;
        end;
      end;
    end;

    -- a saturated report must always be granted while there is room
    if room & exists d: domain_t do seen[d] = RUN_MAX endexists then
      assert winner.valid "saturated run report without a grant";
    end;

    -- return merge and staging
    returns := 0;
    idle_grant(merged);
    for s: slice_t do
      if returned[s].valid then
        returns := returns + 1;
        merged.valid := true;
        merged.domain := domain_of(s, returned[s].local);
      end;
    end;
    assert returns <= 1 "returns of two slices collide";
    assert merged = history[4] "return not 4 cycles after its grant";
    write := release_return.valid;
    if write then
      assert staging < STAGING "staging buffer overflow";
    end;
    if credit & staging > 0 then
      staging := staging - 1;
    end;
    if write then
      staging := staging + 1;
    end;

    -- slices: pop, arrival, report
    new_filled := filled;
    for s: slice_t do
      if slice_grant[s].valid then
        assert filled[domain_of(s, slice_grant[s].local)] > 0
          "grant for a domain with no filled slot";
        new_filled[domain_of(s, slice_grant[s].local)] :=
          new_filled[domain_of(s, slice_grant[s].local)] - 1;
      end;
    end;
    if arrival != DOMAINS then
      new_filled[arrival] := new_filled[arrival] + 1;
    end;
    for d: domain_t do
      seen[d] := report[d];
      if filled[d] > RUN_MAX then
        report[d] := RUN_MAX;
      else
        report[d] := filled[d];
      end;
    end;
    filled := new_filled;

    -- grant and return pipeline
    for s: slice_t do
      idle_stage(new_slice_grant[s]);
    end;
    if history[0].valid then
      new_slice_grant[slice_of(history[0].domain)].valid := true;
      new_slice_grant[slice_of(history[0].domain)].local := local_of(history[0].domain);
    end;
    release_return := merged;
    returned := capture;
    capture := read;
    read := slice_grant;
    slice_grant := new_slice_grant;
    for k := HISTORY - 1 to 1 by -1 do
      history[k] := history[k - 1];
    end;
    history[0] := winner;
    if winner.valid then
      if keep then
        burst := burst + 1;
      else
        last := winner.domain;
        burst := 1;
      end;
    end;

    -- loss token and loss events
    if LOSSES then
      losses := 0;
      for s: slice_t do
        if loss_valid[s] then
          losses := losses + 1;
        end;
      end;
      assert losses <= 1 "two loss events in one cycle";
      for s: slice_t do
        loss_valid[s] := declared[s];
        declared[s] := token_in[s] & pending[s];
        if declared[s] then
          pending[s] := false;
          waited[s] := 0;
        elsif pending[s] then
          assert waited[s] < LOSS_WAIT_MAX "expired loss timer waits too long for the token";
          waited[s] := waited[s] + 1;
        end;
        token_in[s] := token[s];
        token[s] := token_next = s;
      end;
      token_next := (token_next + 1) % SLICES;
      if expiry != SLICES then
        pending[expiry] := true;
      end;
    end;
  end;
end;

-- Once arrivals stop and credits flow, every filled slot must be granted
-- and every descriptor must leave the staging buffer.
liveness "loop drains"
  staging = 0 &
  forall d: domain_t do filled[d] = 0 endforall &
  forall k: age_t do !history[k].valid endforall;
