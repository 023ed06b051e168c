#!/bin/bash
# Known faults the models must catch

set -u

source_dir=$1
build_dir=$2/faults
time_limit=$3
# One thread keeps the search order fixed. With two, a copy whose fault
# breaks two checks at the same depth can report either of them.
rumur_options="--threads 1 --deadlock-detection off --pack-state off"
mkdir -p "$build_dir"

caught=0
missed=0

# Check one faulty variant of a model. The edit is a sed script that puts
# the fault in, and the verifier must stop with the expected message.
fault() {
  local model=$1
  local name=$2
  local expected=$3
  local edit=$4
  local variant=$build_dir/$model.$name

  # Drop the coverage goals, which only the models themselves must reach.
  # An unreached goal would stop the verifier before its liveness check.
  sed -e '/^-- Coverage$/,$d' -e '/^ *cover "/d' "$source_dir/$model.m" > "$variant.original.m"
  sed "$edit" "$variant.original.m" > "$variant.m"
  if cmp -s "$variant.m" "$variant.original.m"; then
    echo "fault $model $name: MISSED, the edit does not apply"
    missed=$((missed + 1))
    return
  fi

  rumur $rumur_options --output "$variant.c" "$variant.m" > "$variant.rumur.log" 2>&1 &&
    cc -O2 -mcx16 -o "$variant.verifier" "$variant.c" -lpthread &&
    timeout "$time_limit" "$variant.verifier" > "$variant.log" 2>&1
  local status=$?

  if [ "$status" -eq 1 ] && grep -qF -- "$expected" "$variant.log"; then
    echo "fault $model $name: caught, $expected"
    caught=$((caught + 1))
  else
    echo "fault $model $name: MISSED, exit status $status, see $variant.log"
    missed=$((missed + 1))
  fi
}

# Fence and queue manager messages

fault fence_messages free-with-hold-in-flight "a hold reached a free context" \
  's/^    fence\[c\]\.state = Drained & isundefined(fence\[c\]\.head) & fence\[c\]\.pending = 0$/    fence[c].state = Drained \& isundefined(fence[c].head)/'

fault fence_messages no-reserve "a hold found the buffer empty" \
  's/^    & free_entries() > RESERVE + holds_in_flight()$/    \& free_entries() > holds_in_flight()/'

fault fence_messages hold-limit-below-sojourn "a packet left the queue manager before an earlier one of its microflow" \
  '/^function timer_may_expire/,/^end;/ s/^      if desc\[d\]\.microflow = fence\[c\]\.microflow then$/      if false then/'

fault fence_messages classic-dequeue-events "the count equals the packets in flight and the lost places not yet dropped" \
  's/^  d := classic_queue\[0\];$/  d := classic_queue[0];\n  if event_total < EVENTS then events[event_total] := d; event_total := event_total + 1; end;/'

fault fence_messages wrapped-sequences "a packet left the queue manager before an earlier one of its microflow" \
  '/^function window_open/,/^end;/ s/^    if d + HALF <= next then$/    if false then/'

fault fence_messages append-at-head "released out of list order" \
  's/^      buffer\[fence\[c\]\.tail\]\.next := e;$/      buffer[e].next := fence[c].head; fence[c].head := e; e := fence[c].tail;/'

fault fence_messages entry-not-freed "every buffer entry is free or in exactly one hold list" \
  '/^procedure release/,/^end;/ s/^    buffer\[e\]\.free := true;$/    buffer[e].free := false;/'

fault fence_messages release-stops-with-issue "every held descriptor leaves and every context frees" \
  's/^    fence\[c\]\.state = Drained & !isundefined(fence\[c\]\.head)$/    fence[c].state = Drained \& !isundefined(fence[c].head) \& free_entries() > RESERVE + holds_in_flight()/'

fault fence_messages no-mark "a sanction after a drained fence with no low-latency packet between is redirected at once" \
  '/^      mark_stale(m, s);$/d'

fault fence_messages sent-packet-keeps-mark "a packet left the queue manager before an earlier one of its microflow" \
  '/^procedure write_sequence/,/^end;/ s/^  table\[m\]\.marked := false;$/  if isundefined(table[m].marked) then table[m].marked := false; end;/'

fault fence_messages count-not-decremented "the count equals the packets in flight and the lost places not yet dropped" \
  '/^procedure take_from_count/,/^end;/ s/^    \(older\|newer\) := \(older\|newer\) - 1;$/    \1 := \2;/'

fault fence_messages busy-ignores-empty-count "no context waits while nothing is in flight" \
  '/^procedure drain_on_empty_count/,/^end;/ s/^  if older + newer = 0 then$/  if false then/'

fault fence_messages reservation-ignores-empty-count "no context waits while nothing is in flight" \
  '/^procedure allocate/,/^end;/ s/^    if older + newer = 0 then$/    if false then/'

fault fence_messages no-same-cycle-compare "no context waits for an event that it was shown" \
  's/^    elsif together & event_shows_drain(fence\[c\]\.recorded) then$/    elsif false then/'

fault fence_messages count-taken-late "the count equals the packets in flight and the lost places not yet dropped" \
  '/^procedure send/,/^end;/ s/^  if !to_classic then$/  if false then/; s/^    desc\[d\]\.place := LowLatency;$/    desc[d].place := LowLatency;\n    newer := newer + 1;/'

fault fence_messages epoch-ends-with-packet-queued "the count equals the packets in flight and the lost places not yet dropped" \
  '/^function epoch_may_end/,/^end;/ s/^  return packets_in_flight() = 0 & older + newer > 0;$/  return event_total = 0 \& older + newer > 0;/'

fault fence_messages count-cleared-by-core-reset "the count equals the packets in flight and the lost places not yet dropped" \
  '/^rule "reset the core"/,/^end;/ s/^  older := FULL;$/  older := 0;/'

fault fence_messages afresh-with-packet-queued "a packet left the queue manager before an earlier one of its microflow" \
  '/^function flow_gone/,/^end;/ s/^    if desc\[d\]\.place != Unborn & desc\[d\]\.place != Departed then$/    if desc[d].place != Unborn \& desc[d].place != Departed \& desc[d].place != LowLatency then/'

# Slice pipeline by cycle

fault slice_pipeline free-on-last-release "S4 sees the fences differently from the contexts" \
  's/^  if odd & young\.kind = Descriptor & fence\[c\]\.busy then$/  if false then/; s/^  return fence\[c\]\.busy & fence\[c\]\.drained & isundefined(fence\[c\]\.head) & !referenced(c);$/  return fence[c].busy \& fence[c].drained \& (isundefined(fence[c].head) | (odd \& releasing_context() = c \& fence[c].head = fence[c].tail \& output_fill + verdicts_in_flight() < OUTPUT)) \& !referenced(c);/'

fault slice_pipeline s3-potential "a drained context with an empty list and nothing of its microflow in flight frees within a cycle" \
  's/^  -- Count a hold in S5$/  if !odd \& middle.kind = Descriptor \& exists w: way_id do middle.fenced[w] = c end then\n    return true;\n  end;\n\n&/'

fault slice_pipeline no-s3-hit "S4 sees the fences differently from the contexts" \
  's/^  if middle\.kind = Descriptor & middle\.hit & middle\.fenced\[middle\.hit_way\] = c then$/  if odd \& middle.kind = Descriptor \& middle.hit \& middle.fenced[middle.hit_way] = c then/'

fault slice_pipeline no-s4-hold "a hold reached a free context" \
  's/^  if middle\.kind = Descriptor & middle\.hit & middle\.fenced\[middle\.hit_way\] = c then$/  if !odd \& middle.kind = Descriptor \& middle.hit \& middle.fenced[middle.hit_way] = c then/'

fault slice_pipeline no-s5-hold "every buffer entry is free or on exactly one hold list, in order" \
  's/^  if !odd & old\.kind = Descriptor & old\.outcome = Hold & old\.context = c then$/  if false then/'

fault slice_pipeline no-allocation-forward "S4 sees the fences differently from the contexts" \
  's/^  if ahead\.kind = Descriptor & ahead\.allocated then$/  if false then/'

fault slice_pipeline no-overlay "S4 sees the set differently from the bank" \
  's/^  if ahead\.kind = Descriptor & ahead\.wrote then$/  if false then/'

fault slice_pipeline no-reserve "a hold found the buffer empty" \
  's/^  ENTRIES: 5;$/  ENTRIES: 2;/; s/^  RESERVE: 3;$/  RESERVE: 0;/'

fault slice_pipeline release-not-counted "a verdict found the output FIFO full" \
  '/^function verdicts_in_flight/,/^end;/ s/^  if release_register\.valid then$/  if false then/'

fault slice_pipeline release-without-slot "a verdict found the output FIFO full" \
  's/^    release_room := releasing != CONTEXTS & output_fill + verdicts_in_flight() < OUTPUT;$/    release_room := releasing != CONTEXTS;/'

fault slice_pipeline fixed-release-priority "a drained context was passed over for a verdict slot too often" \
  's/^    c := (release_pointer + step + 1) % CONTEXTS;$/    c := step;/'

fault slice_pipeline issue-takes-last-slot "a drained context was passed over for a verdict slot too often" \
  's/^    if releasing_context() != CONTEXTS & slots_used + 1 = OUTPUT then$/    if false then/'

fault slice_pipeline append-at-head "every buffer entry is free or on exactly one hold list, in order" \
  '/^procedure stage_five/,/^end;/ s/^      buffer\[fence\[c\]\.tail\]\.next := e;$/      buffer[e].next := fence[c].head; fence[c].head := e; e := fence[c].tail;/'

fault slice_pipeline release-stops-with-issue "every hold is released and every context frees" \
  's/^    release_room := releasing != CONTEXTS & output_fill + verdicts_in_flight() < OUTPUT;$/    release_room := releasing != CONTEXTS \& output_fill + verdicts_in_flight() < OUTPUT \& free_entries() > RESERVE + holds_in_flight();/'

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
