-- Fence and queue manager messages

const
  DESCRIPTORS: 6;
  MICROFLOWS: 3;
  CONTEXTS: 2;
  ENTRIES: 4;
  RESERVE: 3;
  PIPELINE: 3;
  SEQUENCES: 8;
  HALF: 4;
  QUARTER: 2;
  EVENTS: 2;

type
  descriptor_id: 0..DESCRIPTORS - 1;
  descriptor_count: 0..DESCRIPTORS;
  microflow_id: 0..MICROFLOWS - 1;
  context_id: 0..CONTEXTS - 1;
  entry_id: 0..ENTRIES - 1;
  entry_count: 0..ENTRIES;
  sequence: 0..SEQUENCES - 1;
  pending_count: 0..PIPELINE;
  event_index: 0..EVENTS - 1;
  event_count: 0..EVENTS;
  quadrant: 0..3;

  place: enum { Unborn, Looking, Verdict, Holding, Held, LowLatency, Classic, Departed };
  cause: enum { Passed, Sanctioned, Released };

  descriptor: record
    microflow: microflow_id;
    place: place;
    classic: boolean;
    cause: cause;
    context: context_id;
  end;

  context_state: enum { Free, Fenced, Drained };
  drain_cause: enum { ByEvent, ByTimer, AtReservation };

  context: record
    state: context_state;
    microflow: microflow_id;
    recorded: sequence;
    head: entry_id;
    tail: entry_id;
    pending: pending_count;
    drained_by: drain_cause;
    needless: boolean;
  end;

  kept_event: record
    this_flow: boolean;
    sequence: sequence;
  end;

  flow_entry: record
    valid: boolean;
    sequence: sequence;
  end;

  buffer_entry: record
    free: boolean;
    data: descriptor_id;
    next: entry_id;
  end;

var
  arrived: descriptor_count;
  desc: array [descriptor_id] of descriptor;
  table: array [microflow_id] of flow_entry;
  fence: array [context_id] of context;
  buffer: array [entry_id] of buffer_entry;
  classic_queue: array [descriptor_id] of descriptor_id;
  classic_count: descriptor_count;
  events: array [event_index] of descriptor_id;
  event_total: event_count;
  latest: kept_event;
  known_gone: array [microflow_id] of boolean;
  last_seen: array [microflow_id] of descriptor_count;

-- Sequence arithmetic

function sequence_of(d: descriptor_id): sequence;
begin
  return d % SEQUENCES;
end;

function at_or_after(a: sequence; b: sequence): boolean;
begin
  return (a + SEQUENCES - b) % SEQUENCES < HALF;
end;

function quadrant_of(s: sequence): quadrant;
begin
  return s / QUARTER;
end;

function latest_shows_drain(recorded: sequence): boolean;
begin
  return latest.this_flow & at_or_after(latest.sequence, recorded);
end;

-- Pipeline view

function oldest_in(p: place): descriptor_count;
begin
  for d: descriptor_id do
    if desc[d].place = p then
      return d;
    end;
  end;
  return DESCRIPTORS;
end;

function oldest_in_pipeline(): descriptor_count;
begin
  for d: descriptor_id do
    if desc[d].place = Looking | desc[d].place = Verdict | desc[d].place = Holding then
      return d;
    end;
  end;
  return DESCRIPTORS;
end;

function in_pipeline(): descriptor_count;
var
  count: descriptor_count;
begin
  count := 0;
  for d: descriptor_id do
    if desc[d].place = Looking | desc[d].place = Verdict | desc[d].place = Holding then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_entries(): entry_count;
var
  count: entry_count;
begin
  count := 0;
  for e: entry_id do
    if buffer[e].free then
      count := count + 1;
    end;
  end;
  return count;
end;

function holds_in_flight(): 0..CONTEXTS * PIPELINE;
var
  count: 0..CONTEXTS * PIPELINE;
begin
  count := 0;
  for c: context_id do
    if fence[c].state != Free then
      count := count + fence[c].pending;
    end;
  end;
  return count;
end;

function fence_of(m: microflow_id): 0..CONTEXTS;
begin
  for c: context_id do
    if fence[c].state != Free & fence[c].microflow = m then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function free_context(): 0..CONTEXTS;
begin
  for c: context_id do
    if fence[c].state = Free then
      return c;
    end;
  end;
  return CONTEXTS;
end;

-- Environment assumptions

-- A service flow numbers fewer than 2^15 descriptors while one of its
-- low-latency packets or that packet's dequeue event is still on its way,
-- so the serial comparisons never see a wrapped number. The model scales
-- this to HALF numbers.
function window_open(next: descriptor_id): boolean;
begin
  for d: descriptor_id do
    if d + HALF <= next then
      if desc[d].place = Looking | desc[d].place = LowLatency then
        return false;
      end;
      if desc[d].place = Verdict & !desc[d].classic then
        return false;
      end;
      for i: event_index do
        if i < event_total & events[i] = d then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- HOLD_LIMIT is taken to exceed the longest sojourn in the low-latency
-- queue, so the timer expires only after the microflow's low-latency
-- packets have left. A lost dequeue event then delays the drain and never
-- reorders, and the order check makes no exception for the timer.
function timer_may_expire(c: context_id): boolean;
begin
  for d: descriptor_id do
    if desc[d].place = LowLatency | (desc[d].place = Verdict & !desc[d].classic) then
      if desc[d].microflow = fence[c].microflow then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Order check

procedure depart(d: descriptor_id);
begin
  for earlier: descriptor_id do
    if earlier < d & desc[earlier].place != Departed & desc[earlier].place != Unborn then
      if desc[earlier].microflow = desc[d].microflow then
        -- A microflow that returns to the low-latency queue may overtake its
        -- own packets still waiting in the classic queue. The fence orders only
        -- the step from the low-latency queue to the classic queue.
        if !(desc[d].place = LowLatency & desc[earlier].place = Classic) then
          error "a packet left the queue manager before an earlier one of its microflow";
        end;
      end;
    end;
  end;
  desc[d].place := Departed;
  undefine desc[d].microflow;
  undefine desc[d].classic;
  undefine desc[d].cause;
end;

-- Context messages

procedure allocate(c: context_id; m: microflow_id; d: descriptor_id);
begin
  switch fence[c].state
  case Free:
    fence[c].state := Fenced;
    fence[c].microflow := m;
    fence[c].recorded := table[m].sequence;
    fence[c].pending := 1;
    undefine fence[c].drained_by;
    fence[c].needless := known_gone[m] & d < last_seen[m] + HALF;
    desc[d].place := Holding;
    desc[d].context := c;

    -- Start drained when the kept event already shows the recorded packet gone
    if latest_shows_drain(fence[c].recorded) then
      fence[c].state := Drained;
      fence[c].drained_by := AtReservation;
      known_gone[m] := true;
    end;
  else
    error "allocation of a busy context";
  end;
end;

procedure join(c: context_id; d: descriptor_id);
begin
  switch fence[c].state
  case Fenced, Drained:
    if fence[c].pending = PIPELINE then
      error "more holds in flight than the pipeline carries";
    end;
    fence[c].pending := fence[c].pending + 1;
    desc[d].place := Holding;
    desc[d].context := c;
  else
    error "lookup joined a free context";
  end;
end;

procedure write_hold(c: context_id; d: descriptor_id);
var
  e: entry_id;
begin
  switch fence[c].state
  case Fenced, Drained:
    if free_entries() = 0 then
      error "a hold found the buffer empty";
    end;

    -- Take the lowest free entry
    e := 0;
    while !buffer[e].free do
      e := e + 1;
    end;
    buffer[e].free := false;
    buffer[e].data := d;
    undefine buffer[e].next;

    if isundefined(fence[c].head) then
      fence[c].head := e;
    else
      buffer[fence[c].tail].next := e;
    end;
    fence[c].tail := e;
    fence[c].pending := fence[c].pending - 1;
    desc[d].place := Held;
  else
    error "a hold reached a free context";
  end;
end;

procedure match_event(c: context_id; s: sequence);
begin
  switch fence[c].state
  case Fenced:
    if at_or_after(s, fence[c].recorded) then
      fence[c].state := Drained;
      fence[c].drained_by := ByEvent;
      known_gone[fence[c].microflow] := true;
    end;
  case Drained, Free:
  end;
end;

procedure expire(c: context_id);
begin
  switch fence[c].state
  case Fenced:
    fence[c].state := Drained;
    fence[c].drained_by := ByTimer;
    known_gone[fence[c].microflow] := true;
  else
    error "timer of a context that is not fenced";
  end;
end;

procedure release(c: context_id);
var
  e: entry_id;
  d: descriptor_id;
begin
  switch fence[c].state
  case Drained:
    if isundefined(fence[c].head) then
      error "release from an empty list";
    end;
    e := fence[c].head;
    d := buffer[e].data;

    -- Check the released descriptor is the oldest one held
    if desc[d].place != Held | desc[d].context != c then
      error "released a descriptor that this context does not hold";
    end;
    for earlier: descriptor_id do
      if earlier < d & desc[earlier].place = Held & desc[earlier].context = c then
        error "released out of list order";
      end;
    end;

    -- Unlink and free the entry
    if e = fence[c].tail then
      undefine fence[c].head;
      undefine fence[c].tail;
    else
      fence[c].head := buffer[e].next;
    end;
    buffer[e].free := true;
    undefine buffer[e].data;
    undefine buffer[e].next;

    -- Send to the classic queue
    desc[d].place := Classic;
    desc[d].classic := true;
    desc[d].cause := Released;
    undefine desc[d].context;
    classic_queue[classic_count] := d;
    classic_count := classic_count + 1;
  else
    error "release from a context that is not drained";
  end;
end;

procedure retire(c: context_id);
begin
  switch fence[c].state
  case Drained:
    if !isundefined(fence[c].head) then
      error "context freed with descriptors in its list";
    end;
    fence[c].state := Free;
    undefine fence[c].microflow;
    undefine fence[c].recorded;
    undefine fence[c].pending;
    undefine fence[c].drained_by;
    undefine fence[c].needless;
  else
    error "free of a context that is not drained";
  end;
end;

-- Verdicts

procedure write_sequence(m: microflow_id; s: sequence);
begin
  table[m].sequence := s;
  known_gone[m] := false;
end;

procedure mark_stale(m: microflow_id; s: sequence);
begin
  table[m].sequence := (s + HALF) % SEQUENCES;
end;

procedure send(d: descriptor_id; to_classic: boolean; why: cause);
begin
  desc[d].place := Verdict;
  desc[d].classic := to_classic;
  desc[d].cause := why;
end;

-- Initial state

-- The slice may start with an event kept from before the first modelled
-- descriptor, so that a kept event can lie far behind a later sequence.
ruleset history: boolean do
  startstate
  begin
    arrived := 0;
    for d: descriptor_id do
      desc[d].place := Unborn;
      undefine desc[d].microflow;
      undefine desc[d].classic;
      undefine desc[d].cause;
      undefine desc[d].context;
    end;
    for m: microflow_id do
      table[m].valid := false;
      undefine table[m].sequence;
      known_gone[m] := false;
      undefine last_seen[m];
    end;
    for c: context_id do
      fence[c].state := Free;
      undefine fence[c].microflow;
      undefine fence[c].recorded;
      undefine fence[c].head;
      undefine fence[c].tail;
      undefine fence[c].pending;
      undefine fence[c].drained_by;
      undefine fence[c].needless;
    end;
    for e: entry_id do
      buffer[e].free := true;
      undefine buffer[e].data;
      undefine buffer[e].next;
    end;
    undefine classic_queue;
    classic_count := 0;
    undefine events;
    event_total := 0;
    latest.this_flow := history;
    if history then
      latest.sequence := SEQUENCES - 1;
    else
      undefine latest.sequence;
    end;
  end;
end;

-- Issue a descriptor

-- Issue stops while the free entries, less the holds in flight, are no
-- more than the reserve.
ruleset m: microflow_id do
  rule "issue"
    arrived < DESCRIPTORS
    & in_pipeline() < PIPELINE
    & free_entries() > RESERVE + holds_in_flight()
    & window_open(arrived)
  ==>
    desc[arrived].place := Looking;
    desc[arrived].microflow := m;
    arrived := arrived + 1;
  end;
end;

-- Look up table and fence

ruleset sanction: boolean do
  rule "look up"
    oldest_in(Looking) < DESCRIPTORS
    & (sanction -> (table[desc[oldest_in(Looking)].microflow].valid
                    & fence_of(desc[oldest_in(Looking)].microflow) = CONTEXTS))
  ==>
  var
    d: descriptor_id;
    m: microflow_id;
    s: sequence;
  begin
    d := oldest_in(Looking);
    m := desc[d].microflow;
    s := sequence_of(d);

    if fence_of(m) < CONTEXTS then
      join(fence_of(m), d);
      mark_stale(m, s);
    elsif !table[m].valid then
      table[m].valid := true;
      write_sequence(m, s);
      send(d, false, Passed);
    elsif !sanction then
      write_sequence(m, s);
      send(d, false, Passed);
    elsif !at_or_after(s, table[m].sequence) then
      send(d, true, Sanctioned);
      mark_stale(m, s);
    elsif free_context() < CONTEXTS then
      allocate(free_context(), m, d);
      mark_stale(m, s);
    else
      write_sequence(m, s);
      send(d, false, Sanctioned);
    end;

    -- Drop a kept event that lies half the sequence space behind
    if latest.this_flow & (quadrant_of(s) + 4 - quadrant_of(latest.sequence)) % 4 >= 2 then
      latest.this_flow := false;
      undefine latest.sequence;
    end;

    -- Track the microflow while a fence of it may be needless
    if fence_of(m) < CONTEXTS | known_gone[m] then
      last_seen[m] := d;
    else
      undefine last_seen[m];
    end;
  end;
end;

-- Write a hold or send a verdict

rule "complete"
  oldest_in_pipeline() < DESCRIPTORS
  & desc[oldest_in_pipeline()].place != Looking
==>
var
  d: descriptor_id;
begin
  d := oldest_in_pipeline();
  if desc[d].place = Holding then
    write_hold(desc[d].context, d);
  elsif desc[d].classic then
    desc[d].place := Classic;
    classic_queue[classic_count] := d;
    classic_count := classic_count + 1;
  else
    desc[d].place := LowLatency;
  end;
end;

-- Queue manager

ruleset lost: boolean do
  rule "dequeue low latency"
    oldest_in(LowLatency) < DESCRIPTORS
    & (lost | event_total < EVENTS)
  ==>
  var
    d: descriptor_id;
  begin
    d := oldest_in(LowLatency);
    depart(d);
    if !lost then
      events[event_total] := d;
      event_total := event_total + 1;
    end;
  end;
end;

rule "dequeue classic"
  classic_count > 0
==>
var
  d: descriptor_id;
begin
  d := classic_queue[0];
  depart(d);
  for i: descriptor_id do
    if i + 1 < classic_count then
      classic_queue[i] := classic_queue[i + 1];
    end;
  end;
  classic_count := classic_count - 1;
  undefine classic_queue[classic_count];
end;

-- Dequeue events reach the fence

rule "match dequeue event"
  event_total > 0
==>
var
  s: sequence;
begin
  s := sequence_of(events[0]);
  for c: context_id do
    match_event(c, s);
  end;
  latest.this_flow := true;
  latest.sequence := s;
  for i: event_index do
    if i + 1 < event_total then
      events[i] := events[i + 1];
    end;
  end;
  event_total := event_total - 1;
  undefine events[event_total];
end;

-- An event of another service flow drains none of these contexts and only
-- replaces the kept event, so it is the same to them as no event kept.
rule "dequeue event of another service flow"
  latest.this_flow
==>
  latest.this_flow := false;
  undefine latest.sequence;
end;

-- Hold timer

ruleset c: context_id do
  rule "expire hold timer"
    fence[c].state = Fenced & timer_may_expire(c)
  ==>
    expire(c);
  end;
end;

-- Release and free

-- Release from any drained context, so that every arbitration order is checked
ruleset c: context_id do
  rule "release"
    fence[c].state = Drained & !isundefined(fence[c].head)
  ==>
    release(c);
  end;
end;

ruleset c: context_id do
  rule "free context"
    fence[c].state = Drained & isundefined(fence[c].head) & fence[c].pending = 0
  ==>
    retire(c);
  end;
end;

-- Ownership

function lists_holding(e: entry_id): 0..CONTEXTS;
var
  count: 0..CONTEXTS;
  walk: entry_id;
  steps: entry_count;
begin
  count := 0;
  for c: context_id do
    if fence[c].state != Free & !isundefined(fence[c].head) then
      walk := fence[c].head;
      steps := 0;
      while walk != e & walk != fence[c].tail & steps < ENTRIES do
        walk := buffer[walk].next;
        steps := steps + 1;
      end;
      if walk = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "every buffer entry is free or in exactly one hold list"
  forall e: entry_id do
    buffer[e].free ? lists_holding(e) = 0 : lists_holding(e) = 1
  end;

invariant "every held descriptor is in exactly one buffer entry"
  forall d: descriptor_id do
    desc[d].place = Held
    -> exists e: entry_id do
         !buffer[e].free & buffer[e].data = d & lists_holding(e) = 1
         & forall f: entry_id do
             (!buffer[f].free & buffer[f].data = d) -> f = e
           end
       end
  end;

invariant "every used buffer entry holds a held descriptor"
  forall e: entry_id do
    !buffer[e].free -> desc[buffer[e].data].place = Held
  end;

function holding_for(c: context_id): descriptor_count;
var
  count: descriptor_count;
begin
  count := 0;
  for d: descriptor_id do
    if desc[d].place = Holding & desc[d].context = c then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "holds in flight match the pipeline"
  forall c: context_id do
    fence[c].state != Free -> fence[c].pending = holding_for(c)
  end;

-- Waits

invariant "no context waits for an event that the slice has kept"
  forall c: context_id do
    fence[c].state = Fenced -> !latest_shows_drain(fence[c].recorded)
  end;

-- A microflow that sends nothing while its service flow numbers half the
-- sequence space sees its mark wrap, so the check ends there.
invariant "a sanction after a drained fence with no low-latency packet between is redirected at once"
  forall c: context_id do
    fence[c].state != Free -> !fence[c].needless
  end;

-- Progress

liveness "every held descriptor leaves and every context frees"
  arrived = DESCRIPTORS
  & forall d: descriptor_id do desc[d].place = Departed end
  & forall c: context_id do fence[c].state = Free end;

-- Coverage

cover "redirected at once on a stale record"
  exists d: descriptor_id do desc[d].place = Classic & desc[d].cause = Sanctioned end;

cover "sanctioned with no context free"
  exists d: descriptor_id do desc[d].place = LowLatency & desc[d].cause = Sanctioned end;

cover "issue stopped by the reserve"
  arrived < DESCRIPTORS & free_entries() <= RESERVE + holds_in_flight();

cover "hold joins a drained context"
  exists d: descriptor_id do desc[d].place = Holding & fence[desc[d].context].state = Drained end;

cover "context drained by its timer"
  exists c: context_id do fence[c].state = Drained & fence[c].drained_by = ByTimer end;

cover "released while a later hold is in flight"
  exists d: descriptor_id do desc[d].place = Classic & desc[d].cause = Released end
  & exists d: descriptor_id do desc[d].place = Holding end;

cover "context starts drained from the kept event"
  exists c: context_id do fence[c].state = Drained & fence[c].drained_by = AtReservation end;

cover "redirected at once on the sequence a fence inverted"
  exists m: microflow_id do
    known_gone[m] & table[m].valid
    & exists d: descriptor_id do
        desc[d].place = Verdict & desc[d].cause = Sanctioned & desc[d].classic
        & desc[d].microflow = m
      end
  end;

cover "microflow returns to the low-latency queue ahead of its classic packets"
  exists d: descriptor_id do
    desc[d].place = LowLatency
    & exists e: descriptor_id do
        e < d & desc[e].place = Classic & desc[e].microflow = desc[d].microflow
      end
  end;
