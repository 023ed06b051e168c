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
  EVENTS: 2;
  OTHERS: 1;
  COUNT_LIMIT: DESCRIPTORS + OTHERS;
  FULL: COUNT_LIMIT + 1;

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
  other_count: 0..OTHERS;
  verdict_count: 0..COUNT_LIMIT;
  count_part: 0..FULL;

  place: enum { Unborn, Looking, Verdict, Holding, Held, LowLatency, Classic, Departed };

  descriptor: record
    microflow: microflow_id;
    place: place;
    classic: boolean;
    context: context_id;
  end;

  context_state: enum { Free, Fenced, Drained };
  drain_cause: enum { ByEvent, ByCount, ByTimer, StartByEvent, StartByCount };

  context: record
    state: context_state;
    microflow: microflow_id;
    recorded: sequence;
    head: entry_id;
    tail: entry_id;
    pending: pending_count;
    shown: boolean;
  end;

  flow_entry: record
    valid: boolean;
    marked: boolean;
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
  other_queued: other_count;
  other_before_reset: other_count;
  older: count_part;
  newer: verdict_count;
  excess: verdict_count;
  afresh: boolean;
  counted_from: descriptor_count;
  known_gone: array [microflow_id] of boolean;

-- Sequence arithmetic

function sequence_of(d: descriptor_id): sequence;
begin
  return d % SEQUENCES;
end;

function at_or_after(a: sequence; b: sequence): boolean;
begin
  return (a + SEQUENCES - b) % SEQUENCES < HALF;
end;

-- The event compared in this cycle shows the recorded packet gone
function event_shows_drain(recorded: sequence): boolean;
begin
  return event_total > 0 & at_or_after(sequence_of(events[0]), recorded);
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

-- Low-latency packets of any service flow from their verdict until their
-- dequeue event is compared or lost
function packets_in_flight(): 0..COUNT_LIMIT;
var
  count: 0..COUNT_LIMIT;
begin
  count := other_queued + other_before_reset + event_total;
  for d: descriptor_id do
    if desc[d].place = LowLatency | (desc[d].place = Verdict & !desc[d].classic) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The engine counts verdicts from its last reset on. Before the core reset
-- counted_from is 0.
function counted(d: descriptor_id): boolean;
begin
  return d >= counted_from;
end;

function counted_in_flight(): 0..COUNT_LIMIT;
var
  count: 0..COUNT_LIMIT;
begin
  count := other_queued;
  for i: event_index do
    if i < event_total & counted(events[i]) then
      count := count + 1;
    end;
  end;
  for d: descriptor_id do
    if counted(d) & (desc[d].place = LowLatency | (desc[d].place = Verdict & !desc[d].classic)) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Nothing of the modelled service flow is left in the slice or the queue
-- manager but its table entries
function flow_gone(): boolean;
begin
  for d: descriptor_id do
    if desc[d].place != Unborn & desc[d].place != Departed then
      return false;
    end;
  end;
  for c: context_id do
    if fence[c].state != Free then
      return false;
    end;
  end;
  return event_total = 0;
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

-- Epochs end here only while no low-latency packet is in flight, so the
-- count holds nothing but lost places then. That an end drops no place of a
-- packet still in flight rests on the first condition on the traffic and is
-- not checked. Packets of verdicts taken before the core reset count here
-- too, because that condition also holds for them.
function epoch_may_end(): boolean;
begin
  return packets_in_flight() = 0 & older + newer > 0;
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
end;

-- Context messages

-- Cover each way to drain here, so that no field of the state records it
procedure drain(c: context_id; why: drain_cause);
begin
  fence[c].state := Drained;
  undefine fence[c].shown;
  known_gone[fence[c].microflow] := true;

  cover "context drained by its timer" why = ByTimer;
  cover "context starts drained on the event of its cycle" why = StartByEvent;
  cover "context starts drained on an empty count" why = StartByCount;
  cover "context drained when the count reaches zero" why = ByCount;
  cover "context drained when the count reaches zero after the core reset" why = ByCount & counted_from > 0;
end;

procedure allocate(c: context_id; m: microflow_id; d: descriptor_id; together: boolean);
begin
  switch fence[c].state
  case Free:
    fence[c].state := Fenced;
    fence[c].microflow := m;
    fence[c].recorded := table[m].sequence;
    fence[c].pending := 1;
    fence[c].shown := false;

    if known_gone[m] then
      error "a sanction after a drained fence with no low-latency packet between is redirected at once";
    end;
    desc[d].place := Holding;
    desc[d].context := c;

    -- Start drained on an empty count or on the event of this cycle
    if older + newer = 0 then
      drain(c, StartByCount);
    elsif together & event_shows_drain(fence[c].recorded) then
      drain(c, StartByEvent);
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
      drain(c, ByEvent);
    end;
  case Drained, Free:
  end;
end;

procedure drain_on_empty_count();
begin
  if older + newer = 0 then
    for c: context_id do
      if fence[c].state = Fenced then
        drain(c, ByCount);
      end;
    end;
  end;
end;

-- A full older part takes no event. Then the place of a counted packet
-- stays on the count with no packet behind it, as a lost event's does.
procedure take_from_count(counted_packet: boolean);
begin
  if older = FULL then
    if counted_packet then
      excess := excess + 1;
    end;
  elsif older > 0 then
    older := older - 1;
  elsif newer > 0 then
    newer := newer - 1;
  end;
  drain_on_empty_count();

  cover "a context waits through an event of a verdict taken before the core reset" !counted_packet & exists c: context_id do fence[c].state = Fenced end;
end;

-- Compare the oldest dequeue event with every busy context. A context
-- reserved in the same cycle is not busy yet and has compared the event
-- itself.
procedure compare_event(fresh: 0..CONTEXTS);
var
  s: sequence;
  counted_packet: boolean;
begin
  s := sequence_of(events[0]);
  counted_packet := counted(events[0]);
  for c: context_id do
    if fence[c].state = Fenced & at_or_after(s, fence[c].recorded) then
      fence[c].shown := true;
    end;
    if c != fresh then
      match_event(c, s);
    end;
  end;
  take_from_count(counted_packet);

  for i: event_index do
    if i + 1 < event_total then
      events[i] := events[i + 1];
    end;
  end;
  event_total := event_total - 1;
  undefine events[event_total];
end;

procedure expire(c: context_id);
begin
  switch fence[c].state
  case Fenced:
    drain(c, ByTimer);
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
    cover "released while a later hold is in flight" exists later: descriptor_id do desc[later].place = Holding end;
    desc[d].place := Classic;
    desc[d].classic := true;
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
    undefine fence[c].shown;
  else
    error "free of a context that is not drained";
  end;
end;

-- Verdicts

procedure write_sequence(m: microflow_id; s: sequence);
begin
  table[m].marked := false;
  table[m].sequence := s;
  known_gone[m] := false;
end;

-- The sequence of a marked entry is never read, so the model drops it
procedure mark_stale(m: microflow_id; s: sequence);
begin
  table[m].marked := true;
  undefine table[m].sequence;
end;

-- The count takes a verdict to the low-latency queue at the end of its S5
-- cycle, which comes before the S4 of the next operation, so every later
-- reservation sees it.
procedure send(d: descriptor_id; to_classic: boolean);
begin
  desc[d].place := Verdict;
  desc[d].classic := to_classic;
  if !to_classic then
    newer := newer + 1;
  end;
end;

-- Initial state

startstate
begin
  arrived := 0;
  for d: descriptor_id do
    desc[d].place := Unborn;
    undefine desc[d].microflow;
    undefine desc[d].classic;
    undefine desc[d].context;
  end;
  for m: microflow_id do
    table[m].valid := false;
    undefine table[m].marked;
    undefine table[m].sequence;
    known_gone[m] := false;
  end;
  for c: context_id do
    fence[c].state := Free;
    undefine fence[c].microflow;
    undefine fence[c].recorded;
    undefine fence[c].head;
    undefine fence[c].tail;
    undefine fence[c].pending;
    undefine fence[c].shown;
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
  other_queued := 0;
  other_before_reset := 0;
  older := 0;
  newer := 0;
  excess := 0;
  afresh := false;
  counted_from := 0;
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

-- A sanction of the oldest descriptor in lookup would reserve a context
function would_reserve(): boolean;
var
  d: descriptor_id;
  m: microflow_id;
begin
  d := oldest_in(Looking);
  m := desc[d].microflow;
  return table[m].valid & !table[m].marked & fence_of(m) = CONTEXTS
         & at_or_after(sequence_of(d), table[m].sequence) & free_context() < CONTEXTS;
end;

-- A reservation may meet a dequeue event in its own cycle. Otherwise the
-- event is compared in a cycle of its own, before or after.
ruleset sanction: boolean; together: boolean do
  rule "look up"
    oldest_in(Looking) < DESCRIPTORS
    & (sanction -> (table[desc[oldest_in(Looking)].microflow].valid
                    & fence_of(desc[oldest_in(Looking)].microflow) = CONTEXTS))
    & (together -> (sanction & event_total > 0 & would_reserve()))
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
      send(d, false);
    elsif !sanction then
      write_sequence(m, s);
      send(d, false);
    elsif table[m].marked | !at_or_after(s, table[m].sequence) then
      cover "redirected at once on a stale record" true;
      cover "redirected at once on the mark that a fence left" known_gone[m];
      send(d, true);
      mark_stale(m, s);
    elsif free_context() < CONTEXTS then
      allocate(free_context(), m, d, together);
      mark_stale(m, s);
    else
      cover "sanctioned with no context free" true;
      write_sequence(m, s);
      send(d, false);
    end;

    if together then
      compare_event(fence_of(m));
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

-- A lost event leaves its place on the count until an end of an epoch drops
-- it. One such place at a time is enough to hold the count above zero.
ruleset lost: boolean do
  rule "dequeue low latency"
    oldest_in(LowLatency) < DESCRIPTORS
    & (lost ? excess = 0 : event_total < EVENTS)
  ==>
  var
    d: descriptor_id;
  begin
    d := oldest_in(LowLatency);
    depart(d);
    if lost then
      if counted(d) then
        excess := 1;
      end;
    else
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

-- Another service flow of the slice

-- Its low-latency packets only move the count, so one in flight at a time
-- keeps the count from being trivially zero. Its event drains none of the
-- modelled contexts and is compared as its packet leaves. While the older
-- part is full each of its events leaves a place on the count, so it sends
-- only while no such place stands, to keep the count bounded.
rule "verdict of another service flow"
  other_queued + other_before_reset < OTHERS
  & (older != FULL | excess = 0)
==>
  other_queued := other_queued + 1;
  newer := newer + 1;
end;

ruleset before_reset: boolean do
  rule "dequeue another service flow"
    before_reset ? other_before_reset > 0 : other_queued > 0
  ==>
    if before_reset then
      other_before_reset := other_before_reset - 1;
    else
      other_queued := other_queued - 1;
    end;
    take_from_count(!before_reset);
  end;
end;

-- Dequeue events reach the fence

rule "match dequeue event"
  event_total > 0
==>
  compare_event(CONTEXTS);
end;

-- The older part is dropped and the newer part becomes the older one
rule "end of an epoch"
  epoch_may_end()
==>
  cover "a lost place dropped at the end of an epoch" older > 0 & older != FULL;

  -- Drop the older part. A full part holds no place of a counted packet.
  if older = FULL then
    cover "the first epoch after the core reset ends above the packets in flight" newer > 0;
  elsif older > excess then
    excess := 0;
  else
    excess := excess - older;
  end;
  older := newer;
  newer := 0;
  drain_on_empty_count();
end;

-- Numbering afresh

-- The service flow starts its numbering again, as when it is set up anew
-- under the same index. Only differences of sequences are ever read, so
-- every stored sequence is shifted instead. To keep the state space small
-- this happens once, with at most two descriptors still to come.
ruleset shift: 1..SEQUENCES - 1 do
  rule "number afresh"
    !afresh
    & arrived >= DESCRIPTORS - 2
    & arrived < DESCRIPTORS
    & flow_gone()
    & exists m: microflow_id do table[m].valid & !table[m].marked end
  ==>
    for m: microflow_id do
      if table[m].valid & !table[m].marked then
        table[m].sequence := (table[m].sequence + shift) % SEQUENCES;
      end;
    end;
    afresh := true;
  end;
end;

-- Core reset

-- The engine alone is reset, once, after the third descriptor and with at
-- least two still to come. Its own state returns to the start state and
-- whatever is in flight inside it is lost, dequeue events included. A lost
-- descriptor is taken as departed, because nothing waits for it. The queue
-- manager keeps its queues and sends the events of its low-latency packets
-- later, and the service flow numbers on.
rule "reset the core"
  counted_from = 0
  & arrived >= 3
  & arrived <= DESCRIPTORS - 2
==>
  for d: descriptor_id do
    if desc[d].place = Looking | desc[d].place = Verdict | desc[d].place = Holding | desc[d].place = Held then
      desc[d].place := Departed;
      undefine desc[d].microflow;
      undefine desc[d].classic;
      undefine desc[d].context;
    end;
  end;

  -- Clear table, contexts and buffer
  for m: microflow_id do
    table[m].valid := false;
    undefine table[m].marked;
    undefine table[m].sequence;
    known_gone[m] := false;
  end;
  for c: context_id do
    fence[c].state := Free;
    undefine fence[c].microflow;
    undefine fence[c].recorded;
    undefine fence[c].head;
    undefine fence[c].tail;
    undefine fence[c].pending;
    undefine fence[c].shown;
  end;
  for e: entry_id do
    buffer[e].free := true;
    undefine buffer[e].data;
    undefine buffer[e].next;
  end;
  undefine events;
  event_total := 0;

  -- Start the count with its older part full
  older := FULL;
  newer := 0;
  excess := 0;
  other_before_reset := other_queued;
  other_queued := 0;
  counted_from := arrived;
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

-- Count and waits

-- A full older part stands for verdicts taken before the core reset, which
-- the engine no longer knows, so only the newer part is compared then.
invariant "the count equals the packets in flight and the lost places not yet dropped"
  (older = FULL ? newer : older + newer) = counted_in_flight() + excess;

invariant "no context waits for an event that it was shown"
  forall c: context_id do
    fence[c].state = Fenced -> !fence[c].shown
  end;

-- Until the first epoch after the core reset ends, no context drains on the
-- count, and one can wait with nothing in flight.
invariant "no context waits while nothing is in flight"
  forall c: context_id do
    fence[c].state = Fenced -> (packets_in_flight() > 0 | excess > 0 | older = FULL)
  end;

-- Progress

liveness "every held descriptor leaves and every context frees"
  arrived = DESCRIPTORS
  & forall d: descriptor_id do desc[d].place = Departed end
  & forall c: context_id do fence[c].state = Free end;

-- Coverage

-- Further goals are covered where the model takes the step.

cover "issue stopped by the reserve"
  arrived < DESCRIPTORS & free_entries() <= RESERVE + holds_in_flight();

cover "hold joins a drained context"
  exists d: descriptor_id do desc[d].place = Holding & fence[desc[d].context].state = Drained end;

cover "context waits only for another service flow's packet"
  other_queued > 0
  & packets_in_flight() = other_queued
  & exists c: context_id do fence[c].state = Fenced end;

cover "context waits for the count after a lost event"
  excess > 0 & packets_in_flight() = 0
  & exists c: context_id do fence[c].state = Fenced end;

cover "context waits with nothing of its microflow in flight after numbering afresh"
  afresh
  & exists c: context_id do
      fence[c].state = Fenced
      & forall d: descriptor_id do
          (desc[d].place = LowLatency | desc[d].place = Verdict) -> desc[d].microflow != fence[c].microflow
        end
    end;

cover "microflow returns to the low-latency queue ahead of its classic packets"
  exists d: descriptor_id do
    desc[d].place = LowLatency
    & exists e: descriptor_id do
        e < d & desc[e].place = Classic & desc[e].microflow = desc[d].microflow
      end
  end;
