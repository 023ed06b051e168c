-- Slice pipeline by cycle

-- Sweep steps and register accesses are left out. Each takes an issue slot
-- as a later arrival would, and a sweep's write passes the same overlay as
-- the write of a hit. The input FIFO is cut to one entry, which still lets
-- descriptors issue back to back.

const
  WAYS: 2;
  MICROFLOWS: 3;
  CONTEXTS: 2;
  ENTRIES: 5;
  RESERVE: 3;
  OUTPUT: 4;
  OUTSTANDING: 12;
  ARRIVALS: 6;
  DRAIN_SETS: 3;

type
  way_id: 0..WAYS - 1;
  microflow_id: 0..MICROFLOWS - 1;
  context_id: 0..CONTEXTS - 1;
  context_or_none: 0..CONTEXTS;
  entry_id: 0..ENTRIES - 1;
  entry_count: 0..ENTRIES;
  output_count: 0..OUTPUT;
  order: 0..OUTSTANDING - 1;
  order_count: 0..OUTSTANDING;

  flow_entry: record
    valid: boolean;
    tag: microflow_id;
  end;

  set_view: array [way_id] of flow_entry;
  fence_view: array [way_id] of context_or_none;

  kind: enum { Bubble, Descriptor };
  outcome: enum { Undecided, Verdict, Hold };

  operation: record
    kind: kind;
    microflow: microflow_id;
    scored: boolean;
    order: order;
    view: set_view;
    fenced: fence_view;
    hit: boolean;
    hit_way: way_id;
    outcome: outcome;
    context: context_id;
    wrote: boolean;
    written_way: way_id;
    written: flow_entry;
    allocated: boolean;
  end;

  waiting: record
    valid: boolean;
    microflow: microflow_id;
    scored: boolean;
    order: order;
  end;

  context: record
    busy: boolean;
    drained: boolean;
    way: way_id;
    head: entry_id;
    tail: entry_id;
    passed: 0..CONTEXTS - 1;
    idle: 0..2;
  end;

  buffer_entry: record
    free: boolean;
    microflow: microflow_id;
    order: order;
    next: entry_id;
  end;

  released: record
    valid: boolean;
    microflow: microflow_id;
    order: order;
  end;

var
  odd: boolean;
  input: waiting;
  young: operation;
  middle: operation;
  old: operation;
  table: set_view;
  fence: array [context_id] of context;
  buffer: array [entry_id] of buffer_entry;
  release_register: released;
  release_pointer: context_id;
  output_fill: output_count;
  outstanding: array [microflow_id] of order_count;

-- Functions

function bit(value: 0..DRAIN_SETS; index: context_id): boolean;
var
  rest: 0..DRAIN_SETS;
begin
  rest := value;
  for i: context_id do
    if i < index then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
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

function lowest_free_entry(): entry_id;
begin
  for e: entry_id do
    if buffer[e].free then
      return e;
    end;
  end;
  error "a hold found the buffer empty";
end;

function fence_of_way(w: way_id): context_or_none;
begin
  for c: context_id do
    if fence[c].busy & fence[c].way = w then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function free_context(): context_or_none;
begin
  for c: context_id do
    if !fence[c].busy then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function same_view(view: set_view): boolean;
begin
  for w: way_id do
    if view[w].valid != table[w].valid then
      return false;
    end;
    if view[w].valid & view[w].tag != table[w].tag then
      return false;
    end;
  end;
  return true;
end;

-- Holds in flight at issue: the op in S3 once its lookup found a fenced
-- way, and a decided hold in S5.
function holds_in_flight(): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if middle.kind = Descriptor & exists w: way_id do middle.fenced[w] != CONTEXTS end then
    count := count + 1;
  end;
  if old.kind = Descriptor & old.outcome = Hold & !odd then
    count := count + 1;
  end;
  return count;
end;

-- Verdicts still to reach the output FIFO, counted from issue until the
-- op is known to be a hold.
function verdicts_in_flight(): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if young.kind = Descriptor then
    count := count + 1;
  end;
  if middle.kind = Descriptor then
    count := count + 1;
  end;
  if old.kind = Descriptor & old.outcome = Verdict then
    count := count + 1;
  end;
  if release_register.valid then
    count := count + 1;
  end;
  return count;
end;

-- A context is kept while S2 looks up its set, because the fenced ways are
-- registered at the end of that cycle, and while a descriptor that hit its
-- way is between the S3 compare and the S5 buffer write. The lookup of the
-- one set finds every busy context. In even cycles S3 compares before this
-- is read.
function referenced(c: context_id): boolean;
begin
  -- Keep every context of the set looked up in S2
  if odd & young.kind = Descriptor & fence[c].busy then
    return true;
  end;

  -- Count a hit on its way in S3 and a hold in S4
  if middle.kind = Descriptor & middle.hit & middle.fenced[middle.hit_way] = c then
    return true;
  end;

  -- Count a hold in S5
  if !odd & old.kind = Descriptor & old.outcome = Hold & old.context = c then
    return true;
  end;
  return false;
end;

-- A descriptor of the microflow is in flight from issue until it is a
-- verdict or its hold is written.
function microflow_in_flight(m: microflow_id): boolean;
begin
  return (young.kind = Descriptor & young.microflow = m)
         | (middle.kind = Descriptor & middle.microflow = m)
         | (old.kind = Descriptor & old.microflow = m & old.outcome = Hold);
end;

-- Serve drained contexts round robin, starting after the last one served
function releasing_context(): context_or_none;
var
  c: context_id;
begin
  for step: context_id do
    c := (release_pointer + step + 1) % CONTEXTS;
    if fence[c].busy & fence[c].drained & !isundefined(fence[c].head) then
      return c;
    end;
  end;
  return CONTEXTS;
end;

-- Verdict order

procedure renumber(m: microflow_id);
begin
  if input.valid & input.microflow = m then
    input.order := input.order - 1;
  end;
  if young.kind = Descriptor & young.microflow = m then
    young.order := young.order - 1;
  end;
  if middle.kind = Descriptor & middle.microflow = m then
    middle.order := middle.order - 1;
  end;
  if old.kind = Descriptor & old.microflow = m then
    old.order := old.order - 1;
  end;
  for e: entry_id do
    if !buffer[e].free & buffer[e].microflow = m then
      buffer[e].order := buffer[e].order - 1;
    end;
  end;
  if release_register.valid & release_register.microflow = m then
    release_register.order := release_register.order - 1;
  end;
end;

procedure emit(m: microflow_id; position: order);
begin
  if output_fill = OUTPUT then
    error "a verdict found the output FIFO full";
  end;
  if position != 0 then
    error "a verdict left ahead of an earlier descriptor of its microflow";
  end;
  output_fill := output_fill + 1;
  outstanding[m] := outstanding[m] - 1;
  renumber(m);
end;

-- Operation registers

procedure clear_operation(var op: operation);
begin
  op.kind := Bubble;
  undefine op.microflow;
  undefine op.scored;
  undefine op.order;
  undefine op.view;
  undefine op.fenced;
  undefine op.hit;
  undefine op.hit_way;
  undefine op.outcome;
  undefine op.context;
  undefine op.wrote;
  undefine op.written_way;
  undefine op.written;
  undefine op.allocated;
end;

procedure trim_after_overlay(var op: operation);
begin
  undefine op.wrote;
  undefine op.written_way;
  undefine op.written;
  undefine op.allocated;
  undefine op.hit_way;
  if op.kind != Descriptor | op.outcome != Hold then
    undefine op.context;
  end;
end;

-- S1 reads the bank at the end of the even cycle
procedure stage_one(var op: operation);
begin
  op.view := table;
end;

-- S2 looks up which ways of the set are fenced
procedure stage_two(var op: operation);
begin
  if op.kind = Descriptor then
    for w: way_id do
      op.fenced[w] := fence_of_way(w);
    end;
  end;
end;

-- S3 overlays the op two ahead and compares tags
procedure stage_three(var op: operation; ahead: operation);
begin
  if op.kind = Bubble then
    return;
  end;
  if ahead.kind = Descriptor & ahead.wrote then
    op.view[ahead.written_way] := ahead.written;
  end;
  if ahead.kind = Descriptor & ahead.allocated then
    op.fenced[ahead.hit_way] := ahead.context;
  end;
  op.hit := false;
  for w: way_id do
    if op.view[w].valid & op.view[w].tag = op.microflow then
      op.hit := true;
      op.hit_way := w;
    end;
  end;
end;

-- S4 decides and writes the bank at the end of the odd cycle
procedure stage_four(var op: operation; choice: boolean; start_drained: boolean);
var
  target: context_or_none;
  candidates: 0..WAYS;
  chosen: context_or_none;
begin
  if op.kind = Bubble then
    return;
  end;
  if !same_view(op.view) then
    error "S4 sees the set differently from the bank";
  end;
  op.wrote := false;
  op.allocated := false;

  -- Check the fenced ways against the contexts
  -- A descriptor that missed a context's way does not keep the context, so
  -- the context may free while that way's fenced bit still sits in S4. The
  -- bit then only keeps the way out of the victim choice.
  for w: way_id do
    if op.fenced[w] != fence_of_way(w) then
      if op.fenced[w] = CONTEXTS | fence_of_way(w) != CONTEXTS then
        error "S4 sees the fences differently from the contexts";
      elsif fence[op.fenced[w]].busy | (op.hit & op.hit_way = w) then
        error "S4 sees the fences differently from the contexts";
      end;
    end;
  end;

  if op.hit then
    target := op.fenced[op.hit_way];
  else
    target := CONTEXTS;
  end;

  if op.hit & target != CONTEXTS then
    op.outcome := Hold;
    op.context := target;
  elsif op.hit then
    op.wrote := true;
    op.written_way := op.hit_way;
    op.written := op.view[op.hit_way];
    chosen := free_context();
    if op.scored & choice & chosen != CONTEXTS then
      fence[chosen].busy := true;
      fence[chosen].drained := start_drained;
      fence[chosen].way := op.hit_way;
      fence[chosen].passed := 0;
      fence[chosen].idle := 0;
      op.allocated := true;
      op.outcome := Hold;
      op.context := chosen;
    else
      op.outcome := Verdict;
    end;
  elsif op.scored then
    op.outcome := Verdict;

    -- Take an invalid way first, else an unfenced one, never a fenced one
    candidates := 0;
    for w: way_id do
      if !op.view[w].valid then
        if !op.wrote then
          op.wrote := true;
          op.written_way := w;
        end;
      end;
    end;
    if !op.wrote then
      for w: way_id do
        if op.fenced[w] = CONTEXTS then
          candidates := candidates + 1;
        end;
      end;
      if candidates = 1 then
        for w: way_id do
          if op.fenced[w] = CONTEXTS then
            op.wrote := true;
            op.written_way := w;
          end;
        end;
      elsif candidates > 1 then
        op.wrote := true;
        op.written_way := choice ? 1 : 0;
      end;
    end;
    if op.wrote then
      op.written.valid := true;
      op.written.tag := op.microflow;
    end;
  else
    op.outcome := Verdict;
  end;

  if op.wrote then
    table[op.written_way] := op.written;
  end;
end;

-- S5 writes a hold into the buffer at the end of the even cycle
procedure stage_five(var op: operation);
var
  c: context_id;
  e: entry_id;
begin
  if op.kind = Descriptor & op.outcome = Hold then
    c := op.context;
    if !fence[c].busy then
      error "a hold reached a free context";
    end;
    e := lowest_free_entry();
    buffer[e].free := false;
    buffer[e].microflow := op.microflow;
    buffer[e].order := op.order;
    undefine buffer[e].next;
    if isundefined(fence[c].head) then
      fence[c].head := e;
    else
      buffer[fence[c].tail].next := e;
    end;
    fence[c].tail := e;
  end;
end;

-- Count the verdict slots that pass over a context waiting to release
procedure pass_over(taker: context_or_none);
begin
  for c: context_id do
    if c != taker & fence[c].busy & fence[c].drained & !isundefined(fence[c].head) then
      if fence[c].passed = CONTEXTS - 1 then
        error "a drained context was passed over for a verdict slot too often";
      end;
      fence[c].passed := fence[c].passed + 1;
    end;
  end;
end;

-- Release reads the list head at the end of the odd cycle
procedure release(c: context_id);
var
  e: entry_id;
begin
  pass_over(c);
  fence[c].passed := 0;
  release_pointer := c;

  e := fence[c].head;
  release_register.valid := true;
  release_register.microflow := buffer[e].microflow;
  release_register.order := buffer[e].order;
  if e = fence[c].tail then
    undefine fence[c].head;
    undefine fence[c].tail;
  else
    fence[c].head := buffer[e].next;
  end;
  buffer[e].free := true;
  undefine buffer[e].microflow;
  undefine buffer[e].order;
  undefine buffer[e].next;
end;

procedure retire(c: context_id);
begin
  fence[c].busy := false;
  undefine fence[c].passed;
  undefine fence[c].drained;
  undefine fence[c].way;
  undefine fence[c].idle;
end;

-- Initial state after initialization

startstate
begin
  odd := false;
  input.valid := false;
  undefine input.microflow;
  undefine input.scored;
  undefine input.order;
  clear_operation(young);
  clear_operation(middle);
  clear_operation(old);
  for w: way_id do
    table[w].valid := false;
    undefine table[w].tag;
  end;
  for c: context_id do
    fence[c].busy := false;
    undefine fence[c].drained;
    undefine fence[c].way;
    undefine fence[c].head;
    undefine fence[c].tail;
    undefine fence[c].passed;
    undefine fence[c].idle;
  end;
  for e: entry_id do
    buffer[e].free := true;
    undefine buffer[e].microflow;
    undefine buffer[e].order;
    undefine buffer[e].next;
  end;
  release_register.valid := false;
  undefine release_register.microflow;
  undefine release_register.order;
  release_pointer := CONTEXTS - 1;
  output_fill := 0;
  for m: microflow_id do
    outstanding[m] := 0;
  end;
end;

-- Choices

-- The op in S4 has one binary choice: a scored hit on an unfenced way may
-- be sanctioned, and a scored miss that must evict picks the way with the
-- least decayed score.
function choice_open(): boolean;
var
  unfenced: 0..WAYS;
begin
  if middle.kind != Descriptor then
    return false;
  end;
  if !middle.scored then
    return false;
  end;
  if middle.hit then
    return middle.fenced[middle.hit_way] = CONTEXTS;
  end;
  unfenced := 0;
  for w: way_id do
    if !middle.view[w].valid then
      return false;
    end;
    if middle.fenced[w] = CONTEXTS then
      unfenced := unfenced + 1;
    end;
  end;
  return unfenced = WAYS;
end;

-- A context reserved in S4 may start drained, when the dequeue event of that
-- cycle shows its recorded packet gone or the slice's count of low-latency
-- verdicts in flight is zero. Any set of busy contexts may drain in any
-- cycle, which includes every busy context at once on an empty count.
function reserves(choice: boolean): boolean;
begin
  return choice & middle.hit & free_context() != CONTEXTS;
end;

function drain_valid(drain: 0..DRAIN_SETS): boolean;
begin
  for c: context_id do
    if bit(drain, c) & !(fence[c].busy & !fence[c].drained) then
      return false;
    end;
  end;
  return true;
end;

-- End of every cycle

procedure finish_cycle(drain: 0..DRAIN_SETS; pop: boolean; freeing: array [context_id] of boolean;
                       idle: array [context_id] of boolean);
begin
  -- Dequeue events, the empty count and hold timers drain contexts
  for c: context_id do
    if bit(drain, c) then
      fence[c].drained := true;
    end;
  end;

  -- Count cycles that a context stays idle
  for c: context_id do
    if freeing[c] then
      retire(c);
    elsif fence[c].busy then
      if !idle[c] then
        fence[c].idle := 0;
      elsif fence[c].idle < 2 then
        fence[c].idle := fence[c].idle + 1;
      end;
    end;
  end;

  if pop then
    output_fill := output_fill - 1;
  end;

  odd := !odd;
end;

function context_frees(c: context_id): boolean;
begin
  return fence[c].busy & fence[c].drained & isundefined(fence[c].head) & !referenced(c);
end;

-- A context is idle when drained with an empty list and nothing of its
-- microflow in flight
function context_idle(c: context_id): boolean;
begin
  return fence[c].busy & fence[c].drained & isundefined(fence[c].head)
         & !microflow_in_flight(table[fence[c].way].tag);
end;

-- Odd cycle: S2, S4, S6 and the release read

ruleset arrival: 0..ARRIVALS; drain: 0..DRAIN_SETS; pop: boolean; choice: boolean; start_drained: boolean do
  rule "odd cycle"
    odd
    & (arrival != 0 -> (!input.valid & outstanding[(arrival - 1) / 2] < OUTSTANDING))
    & (pop -> output_fill > 0)
    & (choice -> choice_open())
    & (start_drained -> reserves(choice))
    & drain_valid(drain)
  ==>
  var
    freeing: array [context_id] of boolean;
    idle: array [context_id] of boolean;
    releasing: context_or_none;
    release_room: boolean;
    sent_microflow: microflow_id;
    sent_order: order;
  begin
    -- Decide from the state at the start of the cycle
    for c: context_id do
      freeing[c] := context_frees(c);
      idle[c] := context_idle(c);
    end;
    releasing := releasing_context();
    release_room := releasing != CONTEXTS & output_fill + verdicts_in_flight() < OUTPUT;

    -- S6 sends the verdict
    if old.kind = Descriptor & old.outcome = Verdict then
      sent_microflow := old.microflow;
      sent_order := old.order;
      clear_operation(old);
      emit(sent_microflow, sent_order);
    end;

    -- Release from the next drained context
    if release_room then
      release(releasing);
    end;

    -- Look up in S2 before S4 allocates
    stage_two(young);
    stage_four(middle, choice, start_drained);

    -- Move every op on by one stage pair
    old := middle;
    middle := young;
    clear_operation(young);
    if old.kind != Bubble then
      undefine old.view;
      undefine old.fenced;
      undefine old.hit;
    end;

    if arrival != 0 then
      input.valid := true;
      input.microflow := (arrival - 1) / 2;
      input.scored := (arrival - 1) % 2 = 1;
      input.order := outstanding[input.microflow];
      outstanding[input.microflow] := outstanding[input.microflow] + 1;
    end;

    finish_cycle(drain, pop, freeing, idle);
  end;
end;

-- Even cycle: issue into S1, S3, S5 and the release verdict

ruleset drain: 0..DRAIN_SETS; pop: boolean do
  rule "even cycle"
    !odd
    & (pop -> output_fill > 0)
    & drain_valid(drain)
  ==>
  var
    freeing: array [context_id] of boolean;
    idle: array [context_id] of boolean;
    slots_used: 0..OUTPUT + 4;
    issue_allowed: boolean;
    sent_microflow: microflow_id;
    sent_order: order;
  begin
    -- Decide from the state at the start of the cycle
    slots_used := output_fill + verdicts_in_flight();
    issue_allowed := input.valid & slots_used < OUTPUT
                     & free_entries() > RESERVE + holds_in_flight();

    -- Leave the last verdict slot to a waiting release. Otherwise issue can
    -- take every slot that the output frees and hold a drained list forever.
    if releasing_context() != CONTEXTS & slots_used + 1 = OUTPUT then
      issue_allowed := false;
    end;
    if issue_allowed & slots_used + 1 = OUTPUT then
      pass_over(CONTEXTS);
    end;

    -- S3 overlays the op in S5 and compares, and its hit keeps the context
    stage_three(middle, old);
    for c: context_id do
      freeing[c] := context_frees(c);
      idle[c] := context_idle(c);
    end;

    -- Release register to the output FIFO
    if release_register.valid then
      sent_microflow := release_register.microflow;
      sent_order := release_register.order;
      release_register.valid := false;
      undefine release_register.microflow;
      undefine release_register.order;
      emit(sent_microflow, sent_order);
    end;

    -- S5 writes the hold
    stage_five(old);
    if old.kind = Descriptor & old.outcome = Verdict then
      trim_after_overlay(old);
    else
      clear_operation(old);
    end;

    -- Issue a descriptor
    if issue_allowed then
      young.kind := Descriptor;
      young.microflow := input.microflow;
      young.scored := input.scored;
      young.order := input.order;
      young.outcome := Undecided;
      stage_one(young);
      input.valid := false;
      undefine input.microflow;
      undefine input.scored;
      undefine input.order;
    end;

    finish_cycle(drain, pop, freeing, idle);
  end;
end;

-- Table and fences

invariant "a microflow has at most one way"
  forall v: way_id do
    forall w: way_id do
      (v < w & table[v].valid & table[w].valid) -> table[v].tag != table[w].tag
    end
  end;

invariant "a way has at most one context and a fenced way is valid"
  forall c: context_id do
    fence[c].busy
    -> table[fence[c].way].valid
       & forall d: context_id do (d != c & fence[d].busy) -> fence[d].way != fence[c].way end
  end;

-- Buffer ownership

-- Walk every hold list once: each entry is on at most one list, no list
-- takes a free entry, every used entry is on a list, and a list holds its
-- own microflow in arrival order.
function buffer_owned(): boolean;
var
  listed: array [entry_id] of boolean;
  walk: entry_id;
  steps: entry_count;
  at_tail: boolean;
begin
  for e: entry_id do
    listed[e] := false;
  end;
  for c: context_id do
    if fence[c].busy & !isundefined(fence[c].head) then
      walk := fence[c].head;
      steps := 0;
      at_tail := false;
      while !at_tail do
        if listed[walk] | buffer[walk].free then
          return false;
        end;
        if buffer[walk].microflow != table[fence[c].way].tag then
          return false;
        end;
        listed[walk] := true;
        if walk = fence[c].tail then
          at_tail := true;
        elsif steps = ENTRIES - 1 then
          return false;
        elsif buffer[buffer[walk].next].order <= buffer[walk].order then
          return false;
        else
          walk := buffer[walk].next;
          steps := steps + 1;
        end;
      end;
    elsif !fence[c].busy & !isundefined(fence[c].head) then
      return false;
    end;
  end;
  for e: entry_id do
    if !buffer[e].free & !listed[e] then
      return false;
    end;
  end;
  return true;
end;

invariant "every buffer entry is free or on exactly one hold list, in order"
  buffer_owned();

-- Every descriptor is somewhere until its verdict

function waiting_for(m: microflow_id): order_count;
var
  count: order_count;
begin
  count := 0;
  if input.valid & input.microflow = m then
    count := count + 1;
  end;
  if young.kind = Descriptor & young.microflow = m then
    count := count + 1;
  end;
  if middle.kind = Descriptor & middle.microflow = m then
    count := count + 1;
  end;
  if old.kind = Descriptor & old.microflow = m then
    count := count + 1;
  end;
  for e: entry_id do
    if !buffer[e].free & buffer[e].microflow = m then
      count := count + 1;
    end;
  end;
  if release_register.valid & release_register.microflow = m then
    count := count + 1;
  end;
  return count;
end;

invariant "every descriptor waits in exactly one place"
  forall m: microflow_id do
    outstanding[m] = waiting_for(m)
  end;

-- Free

-- Another service flow that looks up the set in every issue slot must not
-- keep a drained context busy.
invariant "a drained context with an empty list and nothing of its microflow in flight frees within a cycle"
  forall c: context_id do
    fence[c].busy -> fence[c].idle <= 1
  end;

-- Progress

liveness "every hold is released and every context frees"
  forall c: context_id do !fence[c].busy end
  & forall e: entry_id do buffer[e].free end
  & forall m: microflow_id do outstanding[m] = 0 end;

-- Coverage

cover "a lookup lands on the cycle of the last release"
  odd & young.kind = Descriptor & releasing_context() != CONTEXTS
  & fence[releasing_context()].head = fence[releasing_context()].tail
  & table[fence[releasing_context()].way].valid
  & table[fence[releasing_context()].way].tag = young.microflow;

cover "a hold reaches a drained context with an empty list"
  !odd & old.kind = Descriptor & old.outcome = Hold & fence[old.context].busy
  & fence[old.context].drained & isundefined(fence[old.context].head);

cover "an allocation is forwarded to the op behind"
  !odd & old.kind = Descriptor & middle.kind = Descriptor
  & old.allocated & middle.microflow = old.microflow;

cover "the reserve stops issue"
  !odd & input.valid & free_entries() <= RESERVE + holds_in_flight();

cover "the verdict slots stop issue"
  !odd & input.valid & output_fill + verdicts_in_flight() >= OUTPUT;

cover "issue leaves the last verdict slot to a release"
  !odd & input.valid & releasing_context() != CONTEXTS
  & output_fill + verdicts_in_flight() + 1 = OUTPUT;

cover "every way fenced"
  forall w: way_id do fence_of_way(w) != CONTEXTS end;

cover "a context starts drained"
  !odd & old.kind = Descriptor & old.allocated & fence[old.context].drained;

cover "a stale fenced bit reaches S4"
  odd & middle.kind = Descriptor
  & exists w: way_id do middle.fenced[w] != CONTEXTS & fence_of_way(w) = CONTEXTS end;
