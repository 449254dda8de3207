-- ============================================================================
-- slice_pipeline.m  Slice probe, access, buffer and sweep pipelines by cycle
-- ============================================================================

-- One set of two ways, three lines that map to it, two threads, an input
-- queue of one entry and a write buffer of two. One rule firing is one clk
-- cycle: the state holds the registers, and the rule's parameters are the
-- requests the top presents in that cycle. Probes invalidate line 0.
-- Thread 0 begins, ends and writes all three lines. Thread 1 stays active
-- from reset and reads line 0, which thread 0 can evict. A begin or an end
-- of thread 0 comes in a cycle without an access.

-- An SRAM read in P3 or A3 keeps its port busy, so the copy cannot change
-- before P4 or A4 uses the data, and the model reads the copy there. An
-- epoch bit is kept at zero while its thread has no bit in the way, which
-- no lookup, update or sweep can tell apart.

const
  THREADS:         2;
  LINES:           3;
  BUFFER:          2;
  HOLD_FREE:       1;
  MAX_WAIT:        9;

  -- design rules that the variants in run.py switch off one at a time
  CREDIT_COUNTS_PIPELINE: true;
  PROBE_HOLD:             true;
  PROBE_SEES_QUEUE:       true;
  P4_BYPASS:              true;
  SWEEP_BYPASS:           true;
  VICTIM_ENTRY:           true;
  VICTIM_IN_A5:           true;
  VICTIM_KEEPS_EPOCH:     true;
  SWEEP_CLEAR_WINS:       true;
  SIGNATURE_READ_MASKED:  true;
  BEGIN_WAITS:            true;

type
  thread_t:  0..THREADS-1;
  line_t:    0..LINES-1;
  way_t:     0..1;
  slot_t:    0..BUFFER-1;
  count_t:   0..BUFFER;
  wait_t:    0..MAX_WAIT;
  stage_t:   enum { EMPTY, ACCESS, SWEEP };
  hits_t:    array [thread_t] of boolean;

  way_data_t: record
    valid:  boolean;
    tag:    line_t;
    read:   hits_t;
    write:  hits_t;
    epoch:  hits_t;
  end;

  word_t: record
    way:    array [way_t] of way_data_t;
    lru:    way_t;
  end;

  entry_t: record
    valid:         boolean;
    word:          word_t;
    pending_p:     boolean;
    pending_a:     boolean;
  end;

  victim_t: record
    valid:  boolean;
    tag:    line_t;
    read:   hits_t;
    write:  hits_t;
    epoch:  hits_t;
  end;

  -- an access or a sweep read; needed holds the conflicts that must show
  access_t: record
    kind:    stage_t;
    thread:  thread_t;
    line:    line_t;
    write:   boolean;
    epoch:   boolean;
    needed:  hits_t;
  end;

  -- A4 also holds the signature hits read in A3
  lookup_t: record
    request:    access_t;
    signature:  hits_t;
  end;

  -- A5 holds the result and the new word
  update_t: record
    request:    access_t;
    changed:    boolean;
    word:       word_t;
    victim:     victim_t;
  end;

  probe_t: record
    valid:      boolean;
    line:       line_t;
    needed:     hits_t;
  end;

  probe_lookup_t: record
    probe:      probe_t;
    signature:  hits_t;
    queued:     hits_t;
  end;

var
  -- top registers seen by the slice
  mask:          hits_t;
  epoch:         hits_t;
  sweep_start:   hits_t;
  credits:       0..1;

  -- slice
  queue:         access_t;
  a3:            access_t;
  a4:            lookup_t;
  a5:            update_t;
  p2:            probe_t;
  p3:            probe_t;
  p4:            probe_lookup_t;
  sram_p:        word_t;
  sram_a:        word_t;
  buffer:        array [slot_t] of entry_t;
  victim:        victim_t;
  signature_r:   array [thread_t] of array [line_t] of boolean;
  signature_w:   array [thread_t] of array [line_t] of boolean;
  sweep_pending: array [thread_t] of array [boolean] of boolean;
  sweep_issued:  array [thread_t] of array [boolean] of boolean;
  credit_return: boolean;
  hold:          boolean;
  hold_1:        boolean;
  hold_2:        boolean;
  queue_wait:    wait_t;

  -- accesses accepted in each thread's current attempt
  touched_r:     array [thread_t] of array [line_t] of boolean;
  touched_w:     array [thread_t] of array [line_t] of boolean;
  -- word produced by the newest update that passed A4
  newest:        word_t;

-- ============================================================================
-- Word and buffer functions
-- ============================================================================

procedure clear_word(var w: word_t);
begin
  for v: way_t do
    w.way[v].valid := false;
    w.way[v].tag := 0;
    for t: thread_t do
      w.way[v].read[t] := false;
      w.way[v].write[t] := false;
      w.way[v].epoch[t] := false;
    end;
  end;
  w.lru := 0;
end;

procedure clear_hits(var h: hits_t);
begin
  for t: thread_t do
    h[t] := false;
  end;
end;

procedure clear_access(var a: access_t);
begin
  a.kind := EMPTY;
  undefine a.thread;
  undefine a.line;
  undefine a.write;
  undefine a.epoch;
  undefine a.needed;
end;

procedure clear_victim(var v: victim_t);
begin
  v.valid := false;
  undefine v.tag;
  undefine v.read;
  undefine v.write;
  undefine v.epoch;
end;

function conflicts(read_bit: boolean; write_bit: boolean; write: boolean): boolean;
begin
  return write_bit | (write & read_bit);
end;

function victim_live(v: victim_t; t: thread_t): boolean;
begin
  return !mask[t] & (!VICTIM_KEEPS_EPOCH | v.epoch[t] = epoch[t]);
end;

-- The evicted way is compared as a third way from the cycle its update is
-- in A5, when the A5 bypass already hides it, until the fold is readable.
function victim_hit(t: thread_t; l: line_t; write: boolean): boolean;
var
  found: boolean;
begin
  found := false;
  if VICTIM_ENTRY & victim.valid & victim.tag = l & victim_live(victim, t)
     & conflicts(victim.read[t], victim.write[t], write) then
    found := true;
  end;
  if VICTIM_ENTRY & VICTIM_IN_A5 & a5.request.kind != EMPTY & a5.victim.valid
     & a5.victim.tag = l & victim_live(a5.victim, t)
     & conflicts(a5.victim.read[t], a5.victim.write[t], write) then
    found := true;
  end;
  return found;
end;

function live(w: way_data_t; t: thread_t): boolean;
begin
  return !mask[t] & w.epoch[t] = epoch[t];
end;

function free_entries(): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if !buffer[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_pipeline(): count_t;
var
  n: 0..3;
begin
  n := 0;
  if a3.kind != EMPTY then n := n + 1; end;
  if a4.request.kind != EMPTY then n := n + 1; end;
  if a5.request.kind != EMPTY then n := n + 1; end;
  if n > BUFFER then
    return BUFFER;
  end;
  return n;
end;

-- newest word of the set: A5, then the youngest buffer entry, then the SRAM
function newest_word(data: word_t; use_a5: boolean): word_t;
var
  w: word_t;
begin
  w := data;
  for s: slot_t do
    if buffer[s].valid then
      w := buffer[s].word;
    end;
  end;
  if use_a5 & a5.request.kind != EMPTY & a5.changed then
    w := a5.word;
  end;
  return w;
end;

function thread_busy(t: thread_t): boolean;
begin
  return (queue.kind = ACCESS & queue.thread = t)
       | (a3.kind = ACCESS & a3.thread = t)
       | (a4.request.kind = ACCESS & a4.request.thread = t)
       | (a5.request.kind = ACCESS & a5.request.thread = t);
end;

-- Victim bits fold into the signatures at the end of A5.
procedure fold_victim();
begin
  for u: thread_t do
    if a5.victim.read[u] | a5.victim.write[u] then
      signature_r[u][a5.victim.tag] := signature_r[u][a5.victim.tag] | a5.victim.read[u];
      signature_w[u][a5.victim.tag] := signature_w[u][a5.victim.tag] | a5.victim.write[u];
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for t: thread_t do
    mask[t] := true;
    epoch[t] := false;
    sweep_start[t] := false;
    for l: line_t do
      signature_r[t][l] := false;
      signature_w[t][l] := false;
      touched_r[t][l] := false;
      touched_w[t][l] := false;
    end;
    for e: boolean do
      sweep_pending[t][e] := false;
      sweep_issued[t][e] := false;
    end;
  end;
  mask[1] := false;
  credits := 1;
  credit_return := false;
  hold := false;
  hold_1 := false;
  hold_2 := false;
  queue_wait := 0;

  clear_access(queue);
  clear_access(a3);
  clear_access(a4.request);
  undefine a4.signature;
  clear_access(a5.request);
  undefine a5.changed;
  undefine a5.word;
  clear_victim(a5.victim);

  p2.valid := false;
  undefine p2.line;
  undefine p2.needed;
  p3.valid := false;
  undefine p3.line;
  undefine p3.needed;
  p4.probe.valid := false;
  undefine p4.probe.line;
  undefine p4.probe.needed;
  undefine p4.signature;
  undefine p4.queued;

  clear_word(sram_p);
  clear_word(sram_a);
  clear_word(newest);
  for s: slot_t do
    buffer[s].valid := false;
    undefine buffer[s].word;
    undefine buffer[s].pending_p;
    undefine buffer[s].pending_a;
  end;
  clear_victim(victim);
end;

-- ============================================================================
-- One clk cycle
-- ============================================================================

-- probe_in and access_line take LINES for no request. Event 0 is none,
-- 1 + t a begin of thread t and 1 + THREADS + t an end (commit or abort).
ruleset probe_in: 0..LINES; access_line: 0..LINES; access_thread: thread_t;
        access_write: boolean; event: 0..2*THREADS do
rule "cycle"
  (probe_in = LINES | probe_in = 0)
  & (probe_in = LINES | !PROBE_HOLD | !hold_2)
  & (access_line = LINES | credits > 0)
  & (access_line != LINES | (access_thread = 0 & !access_write))
  & (access_line = LINES | access_thread = 0 | (!access_write & access_line = 0))
  & (access_line = LINES | access_thread = 1 | access_write)
  & (event = 0 | ((event = 1 | event = THREADS + 1) & access_line = LINES))
  & (event = 0
     | (event <= THREADS & mask[event - 1] & !sweep_pending[event - 1][!epoch[event - 1]]
        & (!BEGIN_WAITS | !thread_busy(event - 1)))
     | (event > THREADS & !mask[event - 1 - THREADS]))
==>
var
  result:      hits_t;
  word:        word_t;
  next_a5:     update_t;
  next_a4:     lookup_t;
  next_a3:     access_t;
  next_queue:  access_t;
  next_p4:     probe_lookup_t;
  hit:         boolean;
  hit_way:     way_t;
  target:      way_t;
  a3_takes:    boolean;
  sweep_takes: boolean;
  port_p_busy: boolean;
  port_a_busy: boolean;
  written:     boolean;
  t:           thread_t;
  l:           line_t;
  sweep_t:     thread_t;
  sweep_e:     boolean;
  found:       boolean;
begin

  -- P4: tag compare, bypass, signature and queue hits, mask
  if p4.probe.valid then
    l := p4.probe.line;
    if P4_BYPASS then
      word := newest_word(sram_p, true);
    else
      word := sram_p;
    end;
    for u: thread_t do
      result[u] := p4.signature[u] | p4.queued[u];
      for v: way_t do
        if word.way[v].valid & word.way[v].tag = l & live(word.way[v], u)
           & (word.way[v].read[u] | word.way[v].write[u]) then
          result[u] := true;
        end;
      end;
      if victim_hit(u, l, true) then
        result[u] := true;
      end;
      result[u] := result[u] & !mask[u];

      assert !(p4.probe.needed[u] & !mask[u]) | result[u] "probe misses an access accepted before it";
      assert !result[u] | touched_r[u][l] | touched_w[u][l] "probe hits a thread that never accessed the line";
    end;
  end;

  -- A4: lookup and new word
  next_a5.request := a4.request;
  next_a5.changed := false;
  clear_victim(next_a5.victim);
  clear_word(next_a5.word);
  if a4.request.kind != EMPTY then
    if a4.request.kind = ACCESS | SWEEP_BYPASS then
      word := newest_word(sram_a, true);
    else
      word := sram_a;
    end;
    assert word = newest "lookup in A4 does not use the newest word";
    next_a5.word := word;
    t := a4.request.thread;
    l := a4.request.line;
  end;

  if a4.request.kind = ACCESS & !mask[t] then
    hit := false;
    for v: way_t do
      if word.way[v].valid & word.way[v].tag = l then
        hit := true;
        hit_way := v;
      end;
    end;

    for u: thread_t do
      result[u] := false;
      if u != t then
        result[u] := a4.signature[u];
        for v: way_t do
          if word.way[v].valid & word.way[v].tag = l & live(word.way[v], u)
             & conflicts(word.way[v].read[u], word.way[v].write[u], a4.request.write) then
            result[u] := true;
          end;
        end;
        if victim_hit(u, l, a4.request.write) then
          result[u] := true;
        end;
        result[u] := result[u] & !mask[u];

        assert !(a4.request.needed[u] & !mask[u]) | result[u] "access misses an access accepted before it";
        assert !result[u] | touched_w[u][l] | (a4.request.write & touched_r[u][l])
          "access hits a thread that never accessed the line";
      end;
    end;

    if hit then
      target := hit_way;
    else
      if !exists u: thread_t do
           live(word.way[0], u) & (word.way[0].read[u] | word.way[0].write[u])
         end then
        target := 0;
      elsif !exists u: thread_t do
           live(word.way[1], u) & (word.way[1].read[u] | word.way[1].write[u])
         end then
        target := 1;
      else
        target := word.lru;
      end;

      if word.way[target].valid then
        next_a5.victim.valid := true;
        next_a5.victim.tag := word.way[target].tag;
        for u: thread_t do
          next_a5.victim.read[u] := word.way[target].read[u] & live(word.way[target], u);
          next_a5.victim.write[u] := word.way[target].write[u] & live(word.way[target], u);
          next_a5.victim.epoch[u] := word.way[target].epoch[u];
        end;
      end;

      next_a5.word.way[target].valid := true;
      next_a5.word.way[target].tag := l;
      for u: thread_t do
        next_a5.word.way[target].read[u] := false;
        next_a5.word.way[target].write[u] := false;
        next_a5.word.way[target].epoch[u] := false;
      end;
    end;

    if next_a5.word.way[target].epoch[t] != epoch[t] then
      next_a5.word.way[target].read[t] := false;
      next_a5.word.way[target].write[t] := false;
      next_a5.word.way[target].epoch[t] := epoch[t];
    end;
    if a4.request.write then
      next_a5.word.way[target].write[t] := true;
    else
      next_a5.word.way[target].read[t] := true;
    end;
    next_a5.word.lru := 1 - target;
    next_a5.changed := next_a5.word != word;
  end;

  if a4.request.kind = SWEEP then
    for v: way_t do
      if next_a5.word.way[v].epoch[t] = a4.request.epoch then
        next_a5.word.way[v].read[t] := false;
        next_a5.word.way[v].write[t] := false;
      end;
    end;
    next_a5.changed := next_a5.word != word;
  end;

  if a4.request.kind != EMPTY then
    for v: way_t do
      for u: thread_t do
        if !next_a5.word.way[v].read[u] & !next_a5.word.way[v].write[u] then
          next_a5.word.way[v].epoch[u] := false;
        end;
      end;
    end;
    next_a5.changed := next_a5.word != word;
  end;
  if next_a5.changed then
    newest := next_a5.word;
  end;

  -- A5: buffer push, fold and victim entry, sweep done
  if a5.request.kind != EMPTY & a5.changed then
    assert free_entries() > 0 "write buffer overflow";
  end;

  if a5.victim.valid & SWEEP_CLEAR_WINS then
    fold_victim();
  end;
  victim := a5.victim;

  if a5.request.kind = SWEEP then
    sweep_pending[a5.request.thread][a5.request.epoch] := false;
    sweep_issued[a5.request.thread][a5.request.epoch] := false;
  end;

  -- SRAM ports and A3 entry
  port_p_busy := p3.valid;
  found := false;
  for u: thread_t do
    for e: boolean do
      if !found & sweep_pending[u][e] & !sweep_issued[u][e] then
        found := true;
        sweep_t := u;
        sweep_e := e;
      end;
    end;
  end;
  if CREDIT_COUNTS_PIPELINE then
    a3_takes := queue.kind != EMPTY & free_entries() > in_pipeline();
    sweep_takes := !a3_takes & found & free_entries() > in_pipeline();
  else
    a3_takes := queue.kind != EMPTY & free_entries() > 0;
    sweep_takes := !a3_takes & found & free_entries() > 0;
  end;
  port_a_busy := a3.kind != EMPTY;

  -- A3 to A4: SRAM A read and signature lookup
  next_a4.request := a3;
  clear_hits(next_a4.signature);
  if a3.kind = ACCESS then
    for u: thread_t do
      -- A thread that ends and begins again between A3 and A4 would see a
      -- hit from its previous attempt, so the read is masked as well.
      next_a4.signature[u] := (signature_w[u][a3.line] | (a3.write & signature_r[u][a3.line]))
                              & (!SIGNATURE_READ_MASKED | !mask[u]);
    end;
  end;

  -- P3 to P4: SRAM P read, signature lookup, match against accepted accesses
  next_p4.probe := p3;
  clear_hits(next_p4.signature);
  clear_hits(next_p4.queued);
  if p3.valid then
    for u: thread_t do
      next_p4.signature[u] := (signature_r[u][p3.line] | signature_w[u][p3.line])
                              & (!SIGNATURE_READ_MASKED | !mask[u]);
      next_p4.queued[u] := PROBE_SEES_QUEUE
        & ((queue.kind = ACCESS & queue.thread = u & queue.line = p3.line)
           | (a3.kind = ACCESS & a3.thread = u & a3.line = p3.line)
           | (a4.request.kind = ACCESS & a4.request.thread = u & a4.request.line = p3.line));
    end;
  else
    undefine next_p4.signature;
    undefine next_p4.queued;
  end;

  -- probe hold: a registered request for a free SRAM P slot
  hold_2 := hold_1;
  hold_1 := hold;
  hold := free_entries() <= HOLD_FREE
        & exists s: slot_t do buffer[s].valid & buffer[s].pending_p & !buffer[s].pending_a end;

  -- write buffer: drain one copy per free port, retire, then take A5's word
  written := false;
  for s: slot_t do
    if !written & !port_p_busy & buffer[s].valid & buffer[s].pending_p then
      sram_p := buffer[s].word;
      buffer[s].pending_p := false;
      written := true;
    end;
  end;
  written := false;
  for s: slot_t do
    if !written & !port_a_busy & buffer[s].valid & buffer[s].pending_a then
      sram_a := buffer[s].word;
      buffer[s].pending_a := false;
      written := true;
    end;
  end;
  if buffer[0].valid & !buffer[0].pending_p & !buffer[0].pending_a then
    for s: slot_t do
      if s < BUFFER - 1 then
        buffer[s] := buffer[s + 1];
      end;
    end;
    buffer[BUFFER - 1].valid := false;
    undefine buffer[BUFFER - 1].word;
    undefine buffer[BUFFER - 1].pending_p;
    undefine buffer[BUFFER - 1].pending_a;
  end;
  if a5.request.kind != EMPTY & a5.changed then
    written := false;
    for s: slot_t do
      if !written & !buffer[s].valid then
        buffer[s].valid := true;
        buffer[s].word := a5.word;
        buffer[s].pending_p := true;
        buffer[s].pending_a := true;
        written := true;
      end;
    end;
  end;


  -- queue to A3, sweep read to A3
  next_queue := queue;
  if a3_takes then
    next_a3 := queue;
    clear_access(next_queue);
  elsif sweep_takes then
    next_a3.kind := SWEEP;
    next_a3.thread := sweep_t;
    next_a3.epoch := sweep_e;
    next_a3.line := 0;
    undefine next_a3.write;
    undefine next_a3.needed;
    sweep_issued[sweep_t][sweep_e] := true;
  else
    clear_access(next_a3);
  end;

  if queue.kind != EMPTY & !a3_takes then
    assert queue_wait < MAX_WAIT "access waits too long in the input queue";
    queue_wait := queue_wait + 1;
  else
    queue_wait := 0;
  end;

  -- credits: the top sends only with a credit, the slice returns one per
  -- entry that leaves the queue
  if credit_return then
    credits := credits + 1;
  end;
  credit_return := a3_takes;

  -- access from the top into the queue
  if access_line != LINES then
    credits := credits - 1;
    assert next_queue.kind = EMPTY "input queue overflow";
    next_queue.kind := ACCESS;
    next_queue.thread := access_thread;
    next_queue.line := access_line;
    next_queue.write := access_write;
    undefine next_queue.epoch;
    for u: thread_t do
      next_queue.needed[u] := u != access_thread & !mask[u]
        & conflicts(touched_r[u][access_line], touched_w[u][access_line], access_write);
    end;
  end;

  -- P2 to P3, probe from the top into P2
  p3 := p2;
  if probe_in != LINES then
    p2.valid := true;
    p2.line := probe_in;
    for u: thread_t do
      p2.needed[u] := !mask[u] & (touched_r[u][probe_in] | touched_w[u][probe_in]);
    end;
  else
    p2.valid := false;
    undefine p2.line;
    undefine p2.needed;
  end;

  -- signatures cleared in the cycle of the sweep start
  for u: thread_t do
    if sweep_start[u] then
      for k: line_t do
        signature_r[u][k] := false;
        signature_w[u][k] := false;
      end;
    end;
    sweep_start[u] := false;
  end;
  if a5.victim.valid & !SWEEP_CLEAR_WINS then
    fold_victim();
  end;

  -- register the stages
  a5 := next_a5;
  if a5.request.kind = EMPTY then
    undefine a5.changed;
    undefine a5.word;
  end;
  a4 := next_a4;
  if a4.request.kind = EMPTY then
    undefine a4.signature;
  end;
  a3 := next_a3;
  queue := next_queue;
  p4 := next_p4;

  -- top: begin flips the epoch and unmasks, end masks and starts the sweep
  if event >= 1 & event <= THREADS then
    t := event - 1;
    mask[t] := false;
    epoch[t] := !epoch[t];
    for k: line_t do
      touched_r[t][k] := false;
      touched_w[t][k] := false;
    end;
    if queue.kind = ACCESS then queue.needed[t] := false; end;
    if a3.kind = ACCESS then a3.needed[t] := false; end;
    if a4.request.kind = ACCESS then a4.request.needed[t] := false; end;
    if p2.valid then p2.needed[t] := false; end;
    if p3.valid then p3.needed[t] := false; end;
    if p4.probe.valid then p4.probe.needed[t] := false; end;
  end;
  if event > THREADS then
    t := event - 1 - THREADS;
    mask[t] := true;
    sweep_start[t] := true;
    sweep_pending[t][epoch[t]] := true;
    for k: line_t do
      touched_r[t][k] := false;
      touched_w[t][k] := false;
    end;
  end;

  -- An access presented with its thread's begin reaches the slice after the
  -- new mask and epoch, so it joins the new attempt.
  if access_line != LINES & !mask[access_thread] then
    if access_write then
      touched_w[access_thread][access_line] := true;
    else
      touched_r[access_thread][access_line] := true;
    end;
  end;
end;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "signature of an ended thread is empty after its sweep start"
  forall t: thread_t do forall l: line_t do
    !(mask[t] & !sweep_start[t]) | (!signature_r[t][l] & !signature_w[t][l])
  end end;

-- Every live bit of the newest word, the victim entry or a signature belongs
-- to an accepted access of the thread's current attempt, and every access
-- that passed A4 is still visible in one of them.
invariant "no update lost"
  forall t: thread_t do forall l: line_t do
    mask[t]
    | ((touched_r[t][l] | touched_w[t][l])
       = ((exists v: way_t do
             newest.way[v].valid & newest.way[v].tag = l & newest.way[v].epoch[t] = epoch[t]
             & (newest.way[v].read[t] | newest.way[v].write[t])
           end)
          | signature_r[t][l] | signature_w[t][l]
          | (victim.valid & victim.tag = l & victim_live(victim, t)
             & (victim.read[t] | victim.write[t]))
          | (a5.request.kind != EMPTY & a5.victim.valid & a5.victim.tag = l
             & victim_live(a5.victim, t) & (a5.victim.read[t] | a5.victim.write[t]))
          | (queue.kind = ACCESS & queue.thread = t & queue.line = l)
          | (a3.kind = ACCESS & a3.thread = t & a3.line = l)
          | (a4.request.kind = ACCESS & a4.request.thread = t & a4.request.line = l)))
  end end;

invariant "drained copies agree with the newest word"
  ((forall s: slot_t do !buffer[s].valid end)
   & (a5.request.kind = EMPTY | !a5.changed))
  -> (sram_p = newest & sram_a = newest);
