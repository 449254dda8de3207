-- ============================================================================
-- tcu_messages.m  Transaction messages and age rule between two units
-- ============================================================================

-- Threads 0 and 1 run on unit 0, thread 2 on unit 1 (the remote requester).
-- Every access of a thread is checked by its own unit (access port, age rule)
-- and by the other unit (probe port), so requests from both cores collide on
-- the same lines. Thread 1 uses line 0 only.

-- Timestamps are 4 * clock + thread, compared modulo 16. The clock is kept at
-- zero and a tick subtracts 4 from every stored timestamp instead, which
-- leaves every comparison as it was and folds states that differ only by a
-- rotation of the clock.

const
  THREADS:          3;
  LINES:            2;
  TS_MODULUS:       16;
  THRESHOLD:        1;

  -- design rules that the variants in run.py switch off one at a time
  KEPT_TS_OUTGOING: true;
  PROBE_SEES_QUEUE: true;
  COMMIT_WAITS:     true;
  BEGIN_WAITS:      true;
  MASK_AT_AGE_RULE: true;

type
  thread_t:  0..THREADS-1;
  unit_t:    0..1;
  line_t:    0..LINES-1;
  stamp_t:   0..TS_MODULUS-1;
  loss_t:    0..THRESHOLD;
  state_t:   enum { IDLE, ACTIVE };

  -- access between its handshake and the age rule of its own unit
  inflight_t: record
    valid:   boolean;
    line:    line_t;
    write:   boolean;
    stale:   boolean;
    granted: boolean;
    behind:  boolean;
  end;

  -- probe of the other unit, repeated until it is granted
  outgoing_t: record
    valid:  boolean;
    line:   line_t;
    write:  boolean;
  end;

var
  state:       array [thread_t] of state_t;
  stamp:       array [thread_t] of stamp_t;
  probe_stamp: array [thread_t] of stamp_t;
  promoted:    array [thread_t] of boolean;
  losses:      array [thread_t] of loss_t;
  committing:  array [thread_t] of boolean;
  inflight:    array [thread_t] of inflight_t;
  outgoing:    array [thread_t] of outgoing_t;

  -- accesses of the current attempt that passed the age rule and the probe,
  -- a write standing for a read as well
  used_read:   array [thread_t] of array [line_t] of boolean;
  used_write:  array [thread_t] of array [line_t] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function unit_of(t: thread_t): unit_t;
begin
  if t < 2 then
    return 0;
  else
    return 1;
  end;
end;

function older(a: stamp_t; b: stamp_t): boolean;
var
  distance: stamp_t;
begin
  distance := (b + TS_MODULUS - a) % TS_MODULUS;
  return distance >= 1 & distance <= TS_MODULUS / 2 - 1;
end;

function fresh_stamp(t: thread_t): stamp_t;
begin
  return t;
end;

function beats(a: thread_t; b: thread_t): boolean;
begin
  if promoted[a] != promoted[b] then
    return promoted[a];
  end;
  return older(stamp[a], stamp[b]);
end;

-- The directory holds every settled access and the access whose age rule
-- is done while its probe still waits.
function recorded(t: thread_t; l: line_t; write: boolean): boolean;
begin
  return outgoing[t].valid & !inflight[t].valid & outgoing[t].line = l
       & outgoing[t].write = write;
end;

function live_read(t: thread_t; l: line_t): boolean;
begin
  return state[t] = ACTIVE & (used_read[t][l] | recorded(t, l, false));
end;

function live_write(t: thread_t; l: line_t): boolean;
begin
  return state[t] = ACTIVE & (used_write[t][l] | recorded(t, l, true));
end;

-- timestamps that still take part in age decisions
function stamp_in_use(t: thread_t): boolean;
begin
  return state[t] = ACTIVE | promoted[t];
end;

function uses_conflict(a: thread_t; b: thread_t; l: line_t): boolean;
begin
  return (used_write[a][l] & (used_read[b][l] | used_write[b][l]))
       | (used_read[a][l] & used_write[b][l]);
end;

-- thread t checks an access of another unit's thread (probe port)
function probe_conflict(t: thread_t; l: line_t; write: boolean): boolean;
var
  queued: boolean;
begin
  if state[t] != ACTIVE then
    return false;
  end;

  queued := PROBE_SEES_QUEUE & inflight[t].valid & !inflight[t].stale
          & inflight[t].line = l & (write | inflight[t].write);

  if write then
    return live_read(t, l) | live_write(t, l) | queued;
  else
    return live_write(t, l) | queued;
  end;
end;

function waits_for(requester: thread_t; t: thread_t): boolean;
begin
  return outgoing[requester].valid & unit_of(t) != unit_of(requester)
       & probe_conflict(t, outgoing[requester].line, outgoing[requester].write)
       & older(stamp[t], probe_stamp[requester]);
end;

function probe_refused(requester: thread_t): boolean;
begin
  return exists t: thread_t do waits_for(requester, t) end;
end;

-- the only thread that must never wait or lose
function oldest_promoted(t: thread_t): boolean;
begin
  return promoted[t] & state[t] = ACTIVE
       & forall u: thread_t do
           u = t | !stamp_in_use(u)
           | (older(stamp[t], stamp[u]) & older(stamp[t], probe_stamp[u]))
         end;
end;

-- ============================================================================
-- Abort and commit
-- ============================================================================

-- Bits of an ended attempt stop counting at once, which is what the epoch
-- bits and the sweep provide in the slice.
procedure end_attempt(t: thread_t);
begin
  state[t] := IDLE;
  for l: line_t do
    used_read[t][l] := false;
    used_write[t][l] := false;
  end;
  if !promoted[t] then
    undefine stamp[t];
    undefine probe_stamp[t];
  end;
end;

procedure abort_thread(t: thread_t);
begin
  assert state[t] = ACTIVE "abort pulse for a thread that is not active";
  assert !oldest_promoted(t) "oldest promoted thread aborted";

  undefine outgoing[t].line;
  undefine outgoing[t].write;
  outgoing[t].valid := false;

  if !promoted[t] then
    if losses[t] = THRESHOLD - 1 then
      promoted[t] := true;
      undefine losses[t];
    else
      losses[t] := losses[t] + 1;
    end;
  end;
  end_attempt(t);
end;

procedure commit_thread(t: thread_t);
var
  own_read:   array [line_t] of boolean;
  own_write:  array [line_t] of boolean;
begin
  for l: line_t do
    own_read[l] := used_read[t][l];
    own_write[l] := used_write[t][l];
  end;
  if inflight[t].valid & inflight[t].granted then
    if inflight[t].write then
      own_write[inflight[t].line] := true;
    else
      own_read[inflight[t].line] := true;
    end;
  end;

  for u: thread_t do
    if u != t & state[u] = ACTIVE then
      for l: line_t do
        assert !((own_write[l] & (used_read[u][l] | used_write[u][l]))
                 | (own_read[l] & used_write[u][l]))
          "two conflicting transactions both live at commit";
      end;
    end;
  end;

  promoted[t] := false;
  losses[t] := 0;
  end_attempt(t);
end;

procedure settle(t: thread_t; l: line_t; write: boolean);
begin
  if write then
    used_write[t][l] := true;
    used_read[t][l] := false;
  elsif !used_write[t][l] then
    used_read[t][l] := true;
  end;
end;

procedure retire_inflight(t: thread_t);
begin
  for u: thread_t do
    if u != t & inflight[u].valid & inflight[u].line = inflight[t].line then
      inflight[u].behind := false;
    end;
  end;
  inflight[t].valid := false;
  undefine inflight[t].line;
  undefine inflight[t].write;
  undefine inflight[t].stale;
  undefine inflight[t].granted;
  undefine inflight[t].behind;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for t: thread_t do
    state[t] := IDLE;
    undefine stamp[t];
    undefine probe_stamp[t];
    promoted[t] := false;
    losses[t] := 0;
    committing[t] := false;
    inflight[t].valid := false;
    undefine inflight[t].line;
    undefine inflight[t].write;
    undefine inflight[t].stale;
    undefine inflight[t].granted;
    undefine inflight[t].behind;
    outgoing[t].valid := false;
    undefine outgoing[t].line;
    undefine outgoing[t].write;
    for l: line_t do
      used_read[t][l] := false;
      used_write[t][l] := false;
    end;
  end;
end;

-- ============================================================================
-- Timestamp clock
-- ============================================================================

-- The clock only moves while every timestamp in use stays older than every
-- new one. A kept timestamp that falls half the range behind reads as young.
rule "clock tick"
  forall t: thread_t do
    !stamp_in_use(t)
    | forall u: thread_t do
        u = t
        | (older((stamp[t] + TS_MODULUS - 4) % TS_MODULUS, u)
           & older((probe_stamp[t] + TS_MODULUS - 4) % TS_MODULUS, u))
      end
  end
==>
begin
  for t: thread_t do
    if stamp_in_use(t) then
      stamp[t] := (stamp[t] + TS_MODULUS - 4) % TS_MODULUS;
      probe_stamp[t] := (probe_stamp[t] + TS_MODULUS - 4) % TS_MODULUS;
    end;
  end;
end;

ruleset t: thread_t do

-- ============================================================================
-- Begin and commit port
-- ============================================================================

  rule "begin"
    state[t] != ACTIVE & !committing[t]
    & (!BEGIN_WAITS | !inflight[t].valid)
  ==>
  begin
    if inflight[t].valid then
      inflight[t].stale := true;
    end;
    state[t] := ACTIVE;
    if !promoted[t] then
      stamp[t] := fresh_stamp(t);
    end;
    if KEPT_TS_OUTGOING then
      probe_stamp[t] := stamp[t];
    else
      probe_stamp[t] := fresh_stamp(t);
    end;
  end;

  -- A presented commit keeps its payload until the handshake, so an abort
  -- in between turns it into a discarded commit.
  rule "present commit"
    state[t] = ACTIVE & !committing[t] & !outgoing[t].valid
  ==>
  begin
    committing[t] := true;
  end;

  rule "commit handshake"
    committing[t] & (!COMMIT_WAITS | !inflight[t].valid)
  ==>
  begin
    if state[t] = ACTIVE then
      commit_thread(t);
    end;

    committing[t] := false;
  end;

-- ============================================================================
-- Access handshake, age rule and outgoing probe
-- ============================================================================

  ruleset l: line_t; write: boolean do
    rule "access"
      (t != 1 | l = 0) & state[t] = ACTIVE & !committing[t] & !outgoing[t].valid & !inflight[t].valid
    ==>
    begin
      inflight[t].valid := true;
      inflight[t].line := l;
      inflight[t].write := write;
      inflight[t].stale := false;
      inflight[t].granted := false;
      inflight[t].behind := exists u: thread_t do
        u != t & unit_of(u) = unit_of(t) & inflight[u].valid & inflight[u].line = l
      end;

      outgoing[t].valid := true;
      outgoing[t].line := l;
      outgoing[t].write := write;
    end;
  end;

  -- Accesses of one unit to one line reach the age rule in handshake order,
  -- because they share one slice pipeline.
  rule "age rule"
    inflight[t].valid & !inflight[t].behind
  ==>
  var
    l:       line_t;
    write:   boolean;
    rivals:  array [thread_t] of boolean;
    wins:    boolean;
  begin
    l := inflight[t].line;
    write := inflight[t].write;

    if state[t] = ACTIVE | !MASK_AT_AGE_RULE then
      if state[t] = ACTIVE then
        assert !inflight[t].stale "access of an earlier attempt reaches a newer one";
      end;

      for u: thread_t do
        rivals[u] := u != t & unit_of(u) = unit_of(t)
                   & (live_write(u, l) | (write & live_read(u, l)));
      end;

      wins := forall u: thread_t do !rivals[u] | beats(t, u) end;
      if wins then
        for u: thread_t do
          if rivals[u] then
            abort_thread(u);
          end;
        end;
      else
        abort_thread(t);
      end;

      if state[t] = ACTIVE & inflight[t].granted then
        settle(t, l, write);
      end;
    end;

    retire_inflight(t);
  end;

  rule "probe granted"
    outgoing[t].valid & state[t] = ACTIVE & !probe_refused(t)
  ==>
  var
    l:      line_t;
    write:  boolean;
  begin
    l := outgoing[t].line;
    write := outgoing[t].write;

    for u: thread_t do
      if unit_of(u) != unit_of(t) & probe_conflict(u, l, write) then
        abort_thread(u);
      end;
    end;

    if inflight[t].valid then
      inflight[t].granted := true;
    else
      settle(t, l, write);
    end;

    outgoing[t].valid := false;
    undefine outgoing[t].line;
    undefine outgoing[t].write;
  end;

-- ============================================================================
-- Properties of one thread
-- ============================================================================

  invariant "oldest promoted thread never waits"
    (oldest_promoted(t) & outgoing[t].valid) -> !probe_refused(t);

  invariant "no two threads wait for each other"
    forall u: thread_t do !(waits_for(t, u) & waits_for(u, t)) end;

end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "single writer between live attempts"
  forall a: thread_t do forall b: thread_t do forall l: line_t do
    a = b | state[a] != ACTIVE | state[b] != ACTIVE | !uses_conflict(a, b, l)
  end end end;
