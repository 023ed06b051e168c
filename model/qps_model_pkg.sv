// Tavistock-QPS reference model

package qps_model_pkg;

  // Sizes
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int ENTRIES = SETS * WAYS;
  localparam int BUFFER_ENTRIES = 128;
  localparam int BUFFER_RESERVE = 3;
  localparam int FENCE_CONTEXTS = 8;
  localparam int SLICES = 4;
  localparam int SERVICE_FLOWS = 2048;
  localparam int TOP_INITIALIZATION_CYCLES = 2048;
  localparam int SWEEP_INTERVAL = 16;
  localparam longint HALF_SEQUENCE = 32768;
  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int COUNT_SATURATED = 1 << 20;

  // Verdict causes
  localparam bit [1:0] CAUSE_PASSED = 2'd0;
  localparam bit [1:0] CAUSE_SANCTIONED = 2'd1;
  localparam bit [1:0] CAUSE_RELEASED = 2'd2;
  localparam bit [1:0] CAUSE_NOT_PROTECTED = 2'd3;

  // Slice registers
  localparam bit [11:0] SLICE_TABLE_LAST = 12'h7FF;
  localparam bit [11:0] SLICE_STATUS = 12'h800;
  localparam bit [11:0] SLICE_SALT = 12'h801;
  localparam bit [11:0] SLICE_HOLD_LIMIT = 12'h802;
  localparam bit [11:0] SLICE_UNFENCED_SANCTIONS = 12'h803;
  localparam bit [11:0] SLICE_TIMER_DRAINS = 12'h804;
  localparam bit [11:0] SLICE_STALE_REDIRECTS = 12'h805;
  localparam bit [11:0] SLICE_RESERVE_STALLS = 12'h806;

  // Top registers
  localparam bit [15:0] TOP_COUNTERS = 16'h1000;
  localparam bit [15:0] TOP_STATUS = 16'h3000;
  localparam bit [15:0] TOP_PRESCALE = 16'h3001;
  localparam bit [15:0] TOP_LOST_EVENTS = 16'h3002;
  localparam bit [15:0] TOP_TIME = 16'h3003;
  localparam bit [15:0] TOP_SLICE_BASE = 16'h4000;

  // Reset values
  localparam bit [31:0] SALT_RESET = 32'h9E37_79B9;
  localparam bit [15:0] HOLD_LIMIT_RESET = 16'd10000;
  localparam bit [15:0] PRESCALE_RESET = 16'd900;

  // Slice descriptor, bits [109:0] of the 128-bit descriptor
  typedef struct packed {
    bit [31:0] digest;
    bit [15:0] ll_sequence;
    bit [15:0] queue_delay;
    bit [19:0] buffer_pointer;
    bit [13:0] length;
    bit [10:0] service_flow;
    bit        low_latency;
  } descriptor_t;

  typedef struct packed {
    bit        enable;
    bit [9:0]  latency_threshold;
    bit [11:0] aging_rate;
    bit [15:0] critical_score;
  } config_t;

  typedef struct packed {
    bit        valid;
    bit [13:0] tag;
    bit        mark;
    bit [15:0] score;
    bit [15:0] last_update;
    bit [15:0] ll_sequence;
  } entry_t;

  typedef struct packed {
    bit [19:0] buffer_pointer;
    bit [13:0] length;
    bit [10:0] service_flow;
    bit [15:0] ll_sequence;
    bit        queue;
    bit [1:0]  cause;
  } verdict_t;

  typedef struct packed {
    bit [10:0] service_flow;
    bit        sanction;
    bit        collision;
  } counter_event_t;

  // How a descriptor was seen to leave the slice
  typedef enum {OBSERVE_NONE, OBSERVE_SENT, OBSERVE_HELD} observe_e;

  // Absolute stamp of a descriptor, with the bench cycle and time-unit count at its dispatch
  typedef struct {
    longint stamp;
    longint cycle;
    longint ticks;
  } dispatch_time_t;

  typedef struct {
    bit             held;
    verdict_t       verdict;
    bit             event_valid;
    counter_event_t counter_event;
    bit             hit;
    int             way;
    bit [7:0]       set_index;
    bit [13:0]      tag;
    int             context_index;
    bit             allocated;
    bit             uncertain;
  } outcome_t;

  // Hash
  function automatic bit [31:0] hash_mix(bit [10:0] service_flow, bit [31:0] digest, bit [31:0] salt);
    return digest ^ salt ^ {service_flow, service_flow, service_flow[10:1]};
  endfunction

  function automatic bit [7:0] hash_set(bit [10:0] service_flow, bit [31:0] digest, bit [31:0] salt);
    bit [31:0] mix;
    mix = hash_mix(service_flow, digest, salt);
    return mix[7:0] ^ mix[31:24];
  endfunction

  function automatic bit [13:0] hash_tag(bit [10:0] service_flow, bit [31:0] digest, bit [31:0] salt);
    bit [31:0] mix;
    mix = hash_mix(service_flow, digest, salt);
    return mix[21:8] ^ {4'b0, mix[31:22]};
  endfunction

  // Digest that lands on a given set and tag, one of 512 chosen by high
  function automatic bit [31:0] digest_for(bit [10:0] service_flow, bit [31:0] salt, bit [7:0] set_index,
                                           bit [13:0] tag, bit [8:0] high);
    bit [31:0] mix;
    mix[31:23] = high;
    mix[22] = 1'b0;
    mix[21:8] = tag ^ {4'b0, high, 1'b0};
    mix[7:0] = set_index ^ mix[31:24];
    return mix ^ salt ^ {service_flow, service_flow, service_flow[10:1]};
  endfunction

  // Score arithmetic
  function automatic bit [15:0] charge(bit [13:0] length, bit [15:0] queue_delay);
    bit [29:0] product;
    product = 30'(length) * 30'(queue_delay);
    product = product >> 10;
    return (product > 30'd65535) ? 16'hFFFF : product[15:0];
  endfunction

  function automatic bit [15:0] decayed_score(bit [15:0] score, longint elapsed, bit [11:0] aging_rate);
    longint decay;
    decay = elapsed * longint'(aging_rate);
    return (decay >= longint'(score)) ? 16'd0 : 16'(longint'(score) - decay);
  endfunction

  function automatic bit [15:0] add_saturated(bit [15:0] score, bit [15:0] increment);
    bit [16:0] sum;
    sum = {1'b0, score} + {1'b0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic bit at_or_after(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = a - b;
    return difference < 16'h8000;
  endfunction

  function automatic bit [15:0] increment_saturated(bit [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  function automatic verdict_t make_verdict(descriptor_t descriptor, bit queue, bit [1:0] cause);
    verdict_t verdict;
    verdict.buffer_pointer = descriptor.buffer_pointer;
    verdict.length = descriptor.length;
    verdict.service_flow = descriptor.service_flow;
    verdict.ll_sequence = descriptor.ll_sequence;
    verdict.queue = queue;
    verdict.cause = cause;
    return verdict;
  endfunction

  function automatic string verdict_text(verdict_t verdict);
    return $sformatf("pointer 0x%05h length %0d flow %0d sequence %0d queue %0d cause %0d",
                     verdict.buffer_pointer, verdict.length, verdict.service_flow, verdict.ll_sequence,
                     verdict.queue, verdict.cause);
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("valid %0d tag 0x%04h mark %0d score %0d time %0d sequence %0d",
                     entry.valid, entry.tag, entry.mark, entry.score, entry.last_update, entry.ll_sequence);
  endfunction

  // One fence context
  class qps_fence_context;
    bit          busy;
    bit [10:0]   service_flow;
    bit [7:0]    set_index;
    bit [1:0]    way;
    bit [15:0]   recorded;
    verdict_t    held [$];

    // Drain knowledge, possible and certain, by dequeue event, empty count or timer
    bit          drain_possible;
    bit          drained;
    bit          dequeue_possible;
    bit          count_certain;
    bit          timer_possible;
    bit          timer_certain;
    bit          timer_expired;
    longint      timer_certain_cycle;
    longint      timer_first_period;
    longint      timer_last_period;

    // Periods in which the reservation in S4 can lie, and the time units at dispatch and decision
    longint      reservation_first;
    longint      reservation_last;
    longint      passes_before;
    longint      allocation_ticks_early;
    longint      allocation_ticks_late;

    // Cycle the last release was seen, -1 while the list holds descriptors
    longint      empty_since;

    // Round robin, while this context waits drained with descriptors to release
    int          serial;
    bit          waiting;
    int          slack_left;
    bit          passed_by [int];

    function qps_fence_context copy();
      qps_fence_context duplicate;
      duplicate = new();
      duplicate.busy = busy;
      duplicate.service_flow = service_flow;
      duplicate.set_index = set_index;
      duplicate.way = way;
      duplicate.recorded = recorded;
      duplicate.held = held;
      duplicate.drain_possible = drain_possible;
      duplicate.drained = drained;
      duplicate.dequeue_possible = dequeue_possible;
      duplicate.count_certain = count_certain;
      duplicate.timer_possible = timer_possible;
      duplicate.timer_certain = timer_certain;
      duplicate.timer_expired = timer_expired;
      duplicate.timer_certain_cycle = timer_certain_cycle;
      duplicate.timer_first_period = timer_first_period;
      duplicate.timer_last_period = timer_last_period;
      duplicate.reservation_first = reservation_first;
      duplicate.reservation_last = reservation_last;
      duplicate.passes_before = passes_before;
      duplicate.allocation_ticks_early = allocation_ticks_early;
      duplicate.allocation_ticks_late = allocation_ticks_late;
      duplicate.empty_since = empty_since;
      duplicate.serial = serial;
      duplicate.waiting = waiting;
      duplicate.slack_left = slack_left;
      duplicate.passed_by = passed_by;
      return duplicate;
    endfunction
  endclass

  // Slice model
  //
  // Transaction level. Descriptors are processed in issue order, which is dispatch order.
  // A bench calls process_descriptor() with what it saw (sent or held), and the model records an
  // error when the specification does not allow that. Races that the specification leaves to
  // pipeline timing (a dequeue event against an allocation, the free of a drained context against a
  // lookup, the hold timer against a tick, the count of low-latency verdicts in flight) are kept as
  // possible and certain knowledge, or split by hold_is_ambiguous() into two models that the bench
  // runs side by side until one contradicts what is seen. Each cycle the bench calls set_cycle()
  // before time_tick(), dequeue() and the rest.
  //
  // The count is followed as a lower and an upper bound at the start of each period, from windows
  // of the periods from which the slice reflects each verdict, event and time unit. A verdict placed
  // later, or an event placed earlier, can only raise the count, so each bound places every change
  // at the matching end of its window. From reset until the first epoch end the older part is
  // saturated, so both bounds take verdicts alone and report the count as saturated.
  class qps_slice_model;
    // Settings
    int          context_count;

    // Cycles after the last release seen during which a drained context may still be busy
    int          limbo_cycles;

    // Time units by which a stamp can lag time_now when the sweep visits
    int          sweep_lag;

    // Keep each entry's past values, for table reads taken during traffic
    bit          keep_history;

    // Check that drained contexts are served round robin
    bit          release_order_check;

    // Releases of other contexts that may already be past selection when a context is seen drained
    int          release_slack;
    int          allocations;

    // Cycles from dispatch to the earliest and latest S4 of a descriptor
    int          reservation_lag;
    int          issue_lag;

    // Periods, counted from the bench cycle of each call, from which the count can reflect a change:
    // a verdict from its dispatch and from the cycle it was seen, an event from its dequeue() call,
    // and the period of a time unit from its time_tick() call
    int          pass_first_lag;
    int          pass_seen_lag;
    int          event_first_lag;
    int          event_last_lag;
    int          tick_first_lag;
    int          tick_last_lag;

    // Dispatch cycle of the oldest descriptor not yet processed, or -1, kept by a bench that
    // processes descriptors after their verdicts
    longint      unresolved_since;

    // Table
    entry_t      flow_table [SETS][WAYS];
    longint      entry_time [SETS][WAYS];

    // Fence
    qps_fence_context contexts [];

    // Registers
    bit [31:0]   salt;
    bit [15:0]   hold_limit;
    int unsigned unfenced_sanctions;
    int unsigned stale_redirects;
    int unsigned timer_drains_low;
    int unsigned timer_drains_high;
    bit          timer_sticky_low;
    bit          timer_sticky_high;

    // Bench time
    longint      cycle_now;
    longint      time_now;
    longint      ticks;

    // Observation bookkeeping
    longint      descriptors_done;
    string       error;
    counter_event_t expected_events [$];
    counter_event_t observed_events [$];
    longint      events_matched;

    typedef struct {
      longint    cycle;
      bit [10:0] service_flow;
      bit [15:0] ll_sequence;
    } dequeue_record_t;
    dequeue_record_t dequeue_log [$];

    // Count of low-latency verdicts in flight
    typedef struct {
      longint    first;
      longint    last;
      longint    serial;
      bit [19:0] pointer;
      bit        unsure;
      bit        skipped;
    } flight_change_t;
    flight_change_t flight_passes [$];
    flight_change_t flight_events [$];
    longint      epoch_ends [$];
    longint      epoch_ends_last [$];
    bit          epoch_origin_valid;
    int          epoch_ticks;
    longint      count_base;
    bit          base_saturated;
    int          base_low;
    int          base_high;
    bit          base_pass_valid;
    longint      base_pass_first;
    longint      base_pass_last;
    longint      low_until;
    longint      high_until;
    longint      pass_serial;

    typedef struct {
      longint    index;
      entry_t    previous;
      entry_t    entry;
    } history_t;
    history_t    history [int][$];

    typedef struct {
      int        way;
      int        set_index;
      bit        half;
      longint    first;
      longint    last;
      bit [31:0] observed;
    } table_read_t;
    table_read_t pending_reads [$];

    function new(int contexts_wanted = FENCE_CONTEXTS);
      context_count = contexts_wanted;
      limbo_cycles = 64;
      sweep_lag = 0;
      keep_history = 0;
      release_order_check = 0;
      release_slack = 8;
      reservation_lag = 4;
      issue_lag = 64;
      pass_first_lag = 5;
      pass_seen_lag = -1;
      event_first_lag = 1;
      event_last_lag = 3;
      tick_first_lag = 1;
      tick_last_lag = 2;
      unresolved_since = -1;
      contexts = new[context_count];
      foreach (contexts[index]) begin
        contexts[index] = new();
      end
      reset();
    endfunction

    // Return to the state after initialization
    function void reset();
      foreach (flow_table[set_index, way]) begin
        flow_table[set_index][way] = '0;
        entry_time[set_index][way] = 0;
      end
      foreach (contexts[index]) begin
        contexts[index] = new();
        contexts[index].empty_since = -1;
      end
      salt = SALT_RESET;
      hold_limit = HOLD_LIMIT_RESET;
      unfenced_sanctions = 0;
      stale_redirects = 0;
      timer_drains_low = 0;
      timer_drains_high = 0;
      timer_sticky_low = 0;
      timer_sticky_high = 0;
      descriptors_done = 0;
      error = "";
      expected_events.delete();
      observed_events.delete();
      events_matched = 0;
      dequeue_log.delete();
      history.delete();
      pending_reads.delete();
      flight_passes.delete();
      flight_events.delete();
      epoch_ends.delete();
      epoch_ends_last.delete();
      epoch_origin_valid = 1;
      epoch_ticks = 0;
      count_base = cycle_now;
      base_saturated = 1;
      base_low = 0;
      base_high = 0;
      base_pass_valid = 0;
      base_pass_first = 0;
      base_pass_last = 0;
      low_until = cycle_now;
      high_until = cycle_now;
      pass_serial = 0;
    endfunction

    function qps_slice_model clone();
      qps_slice_model duplicate;
      duplicate = new(context_count);
      duplicate.limbo_cycles = limbo_cycles;
      duplicate.sweep_lag = sweep_lag;
      duplicate.keep_history = keep_history;
      duplicate.release_order_check = release_order_check;
      duplicate.release_slack = release_slack;
      duplicate.allocations = allocations;
      duplicate.reservation_lag = reservation_lag;
      duplicate.issue_lag = issue_lag;
      duplicate.pass_first_lag = pass_first_lag;
      duplicate.pass_seen_lag = pass_seen_lag;
      duplicate.event_first_lag = event_first_lag;
      duplicate.event_last_lag = event_last_lag;
      duplicate.tick_first_lag = tick_first_lag;
      duplicate.tick_last_lag = tick_last_lag;
      duplicate.unresolved_since = unresolved_since;
      duplicate.flow_table = flow_table;
      duplicate.entry_time = entry_time;
      foreach (contexts[index]) begin
        duplicate.contexts[index] = contexts[index].copy();
      end
      duplicate.salt = salt;
      duplicate.hold_limit = hold_limit;
      duplicate.unfenced_sanctions = unfenced_sanctions;
      duplicate.stale_redirects = stale_redirects;
      duplicate.timer_drains_low = timer_drains_low;
      duplicate.timer_drains_high = timer_drains_high;
      duplicate.timer_sticky_low = timer_sticky_low;
      duplicate.timer_sticky_high = timer_sticky_high;
      duplicate.cycle_now = cycle_now;
      duplicate.time_now = time_now;
      duplicate.ticks = ticks;
      duplicate.descriptors_done = descriptors_done;
      duplicate.error = error;
      duplicate.expected_events = expected_events;
      duplicate.observed_events = observed_events;
      duplicate.events_matched = events_matched;
      duplicate.dequeue_log = dequeue_log;
      duplicate.flight_passes = flight_passes;
      duplicate.flight_events = flight_events;
      duplicate.epoch_ends = epoch_ends;
      duplicate.epoch_ends_last = epoch_ends_last;
      duplicate.epoch_origin_valid = epoch_origin_valid;
      duplicate.epoch_ticks = epoch_ticks;
      duplicate.count_base = count_base;
      duplicate.base_saturated = base_saturated;
      duplicate.base_low = base_low;
      duplicate.base_high = base_high;
      duplicate.base_pass_valid = base_pass_valid;
      duplicate.base_pass_first = base_pass_first;
      duplicate.base_pass_last = base_pass_last;
      duplicate.low_until = low_until;
      duplicate.high_until = high_until;
      duplicate.pass_serial = pass_serial;
      duplicate.history = history;
      duplicate.pending_reads = pending_reads;
      return duplicate;
    endfunction

    // Keep the first error only
    function void fail(string message);
      if (error == "") begin
        error = message;
      end
    endfunction

    // Bench cycle, set before the other calls of that cycle
    function void set_cycle(longint cycle);
      cycle_now = cycle;
      follow_count();
    endfunction

    // Advance time by one unit (absolute time, time_now = its low 16 bits)
    function void time_tick();
      time_now++;
      ticks++;
      end_epoch();
      foreach (contexts[index]) begin
        if (contexts[index].busy && !contexts[index].drained) begin
          timer_step(index);
        end
      end
    endfunction

    function bit [15:0] effective_limit();
      return (hold_limit == 0) ? 16'd1 : hold_limit;
    endfunction

    function void timer_step(int index);
      qps_fence_context context_state;
      longint longest;
      longint shortest;
      context_state = contexts[index];
      longest = ticks - context_state.allocation_ticks_early;
      shortest = ticks - context_state.allocation_ticks_late;
      if (longest >= effective_limit() && !context_state.timer_possible) begin
        context_state.drain_possible = 1;
        context_state.timer_possible = 1;
        context_state.timer_first_period = cycle_now + tick_first_lag;
        timer_sticky_high = 1;
      end
      if (shortest >= effective_limit()) begin
        context_state.drained = 1;
        context_state.timer_expired = 1;
        context_state.timer_certain = !context_state.dequeue_possible;
        context_state.timer_certain_cycle = cycle_now;
        context_state.timer_last_period = cycle_now + tick_last_lag;
      end
    endfunction

    // Dequeue event as driven at the slice's port in the current cycle
    function void dequeue(bit [10:0] service_flow, bit [15:0] ll_sequence);
      dequeue_record_t record;
      flight_change_t change;
      record.cycle = cycle_now;
      record.service_flow = service_flow;
      record.ll_sequence = ll_sequence;
      dequeue_log.push_back(record);
      if (dequeue_log.size() > 4096) begin
        void'(dequeue_log.pop_front());
      end
      change = '{default: 0};
      change.first = cycle_now + event_first_lag;
      change.last = cycle_now + event_last_lag;
      flight_events.push_back(change);
      foreach (contexts[index]) begin
        qps_fence_context context_state;
        context_state = contexts[index];
        if (!context_state.busy || !shows_drain(record, context_state.service_flow, context_state.recorded)) begin
          continue;
        end

        // Compared in the reservation's cycle or later it drains; before the reservation it is lost
        if (cycle_now + event_last_lag - 1 < context_state.reservation_first) begin
          continue;
        end
        if (cycle_now + event_first_lag - 1 < context_state.reservation_last) begin
          context_state.drain_possible = 1;
          context_state.dequeue_possible = 1;
          continue;
        end
        if (context_state.drained) begin
          // A timer drain seen by the model a few cycles before the slice sees the tick may lose to this event
          if (context_state.timer_certain && cycle_now - context_state.timer_certain_cycle <= 8) begin
            context_state.timer_certain = 0;
          end
          continue;
        end
        context_state.drained = 1;
        context_state.drain_possible = 1;
        context_state.dequeue_possible = 1;
      end
    endfunction

    // Table access with history
    function void write_entry(int set_index, int way, entry_t entry, longint time_absolute);
      history_t record;
      int location;
      entry_t previous;
      previous = flow_table[set_index][way];
      flow_table[set_index][way] = entry;
      entry_time[set_index][way] = time_absolute;
      if (!keep_history) begin
        return;
      end
      location = set_index * WAYS + way;
      record.index = descriptors_done;
      record.previous = previous;
      record.entry = entry;
      history[location].push_back(record);
      if (history[location].size() > 256) begin
        void'(history[location].pop_front());
      end
    endfunction

    // Entry as left by the first count descriptors
    function entry_t entry_after(int set_index, int way, longint count);
      int location;
      entry_t entry;
      location = set_index * WAYS + way;
      if (!history.exists(location) || history[location].size() == 0) begin
        return flow_table[set_index][way];
      end
      entry = history[location][0].previous;
      for (int position = 0; position < history[location].size(); position++) begin
        if (history[location][position].index < count) begin
          entry = history[location][position].entry;
        end
      end
      return entry;
    endfunction

    // Elapsed time of an entry, as a range when the sweep may have rewritten its time
    function void elapsed_range(int set_index, int way, longint stamp, output longint shortest,
                                output longint longest);
      longint absolute;
      bit [15:0] stamp_low;
      stamp_low = stamp[15:0];
      absolute = stamp - entry_time[set_index][way];
      if (absolute < HALF_SEQUENCE - sweep_lag) begin
        shortest = longint'(16'(stamp_low - flow_table[set_index][way].last_update));
        longest = shortest;
        return;
      end
      shortest = HALF_SEQUENCE - sweep_lag;
      longest = (absolute < 3 * HALF_SEQUENCE / 2 + SWEEP_INTERVAL) ? absolute
                                                                     : 3 * HALF_SEQUENCE / 2 + SWEEP_INTERVAL;
    endfunction

    function bit [15:0] decayed_of(int set_index, int way, longint stamp, bit [11:0] aging_rate,
                                   inout bit uncertain);
      longint shortest;
      longint longest;
      bit [15:0] score;
      bit [15:0] highest;
      bit [15:0] lowest;
      score = flow_table[set_index][way].score;
      elapsed_range(set_index, way, stamp, shortest, longest);
      highest = decayed_score(score, shortest, aging_rate);
      lowest = decayed_score(score, longest, aging_rate);
      if (highest != lowest) begin
        uncertain = 1;
      end
      return highest;
    endfunction

    // Context bookkeeping
    function bit is_limbo(int index);
      qps_fence_context context_state;
      context_state = contexts[index];
      return context_state.busy && context_state.drained && context_state.held.size() == 0;
    endfunction

    function bit limbo_expired(int index, longint dispatch_cycle);
      return is_limbo(index) && contexts[index].empty_since >= 0
             && dispatch_cycle > contexts[index].empty_since + limbo_cycles;
    endfunction

    function void free_context(int index);
      qps_fence_context context_state;
      context_state = contexts[index];
      if (context_state.timer_certain) begin
        timer_drains_low++;
        timer_sticky_low = 1;
      end
      if (context_state.timer_possible) begin
        timer_drains_high++;
        timer_sticky_high = 1;
      end
      contexts[index] = new();
      contexts[index].empty_since = -1;
    endfunction

    function int fence_of(int set_index, int way);
      foreach (contexts[index]) begin
        if (contexts[index].busy && contexts[index].set_index == set_index && contexts[index].way == way) begin
          return index;
        end
      end
      return -1;
    endfunction

    function void hold(int index, descriptor_t descriptor);
      contexts[index].held.push_back(make_verdict(descriptor, 1'b1, CAUSE_RELEASED));
      contexts[index].empty_since = -1;
    endfunction

    function void allocate(int index, bit [10:0] service_flow, int set_index, int way, bit [15:0] recorded,
                           dispatch_time_t dispatched, observe_e observed);
      qps_fence_context context_state;
      context_state = new();
      context_state.busy = 1;
      context_state.service_flow = service_flow;
      context_state.set_index = set_index;
      context_state.way = way;
      context_state.recorded = recorded;
      context_state.empty_since = -1;
      context_state.reservation_first = dispatched.cycle + reservation_lag;
      context_state.reservation_last = dispatched.cycle + issue_lag;
      if (observed != OBSERVE_NONE && context_state.reservation_last > cycle_now) begin
        context_state.reservation_last = cycle_now;
      end
      if (context_state.reservation_first > context_state.reservation_last) begin
        context_state.reservation_first = context_state.reservation_last;
      end
      context_state.passes_before = pass_serial;
      context_state.allocation_ticks_early = dispatched.ticks;
      context_state.allocation_ticks_late = ticks;
      allocations++;
      context_state.serial = allocations;
      contexts[index] = context_state;

      // Take the events compared in the reservation's cycle or after it
      foreach (dequeue_log[position]) begin
        if (!shows_drain(dequeue_log[position], service_flow, recorded)
            || dequeue_log[position].cycle + event_last_lag - 1 < context_state.reservation_first) begin
          continue;
        end
        context_state.drain_possible = 1;
        context_state.dequeue_possible = 1;
        if (dequeue_log[position].cycle + event_first_lag - 1 >= context_state.reservation_last) begin
          context_state.drained = 1;
        end
      end

      // Take an empty count from the reservation on
      for (longint period = context_state.reservation_first; period <= low_until; period++) begin
        if ((period <= count_base && !base_saturated) || count_low(period, 0, context_state.passes_before) == 0) begin
          count_possible(context_state, period);
          break;
        end
      end
      for (longint period = context_state.reservation_last; period <= high_until; period++) begin
        if (period > count_base && count_high(period) == 0) begin
          count_shown(context_state, period);
          break;
        end
      end
      if (ticks - context_state.allocation_ticks_early >= effective_limit()) begin
        context_state.drain_possible = 1;
        context_state.timer_possible = 1;
        context_state.timer_first_period = cycle_now + tick_first_lag;
        timer_sticky_high = 1;
      end
    endfunction

    function bit shows_drain(dequeue_record_t record, bit [10:0] service_flow, bit [15:0] recorded);
      return record.service_flow == service_flow && at_or_after(record.ll_sequence, recorded);
    endfunction

    // Record a verdict to the low-latency queue, or one the model cannot predict (unsure)
    function void note_pass(bit [19:0] pointer, longint dispatch_cycle, bit seen, bit unsure);
      flight_change_t change;
      change = '{default: 0};
      change.first = dispatch_cycle + pass_first_lag;
      change.last = seen ? cycle_now + pass_seen_lag : FOREVER;
      change.pointer = pointer;
      change.unsure = unsure;
      change.serial = pass_serial;
      pass_serial++;
      flight_passes.push_back(change);
    endfunction

    // Bound the pass of a verdict taken at the port in this cycle
    function void verdict_left(bit [19:0] pointer);
      foreach (flight_passes[position]) begin
        if (flight_passes[position].pointer == pointer && flight_passes[position].last == FOREVER) begin
          flight_passes[position].last = cycle_now + pass_seen_lag;
          return;
        end
      end
    endfunction

    // First period from which every verdict to the low-latency queue is known
    function longint known_until();
      return ((unresolved_since >= 0) ? unresolved_since : cycle_now) + pass_first_lag - 1;
    endfunction

    // End an epoch of the count at every HOLD_LIMIT-th time unit since the last end or write of
    // HOLD_LIMIT, as the slice's epoch timer does
    function void end_epoch();
      if (epoch_ticks + 1 >= ((hold_limit == 0) ? 1 : int'(hold_limit))) begin
        epoch_ticks = 0;
        epoch_ends.push_back(cycle_now + tick_first_lag + 1);
        epoch_ends_last.push_back(cycle_now + tick_last_lag + 1);
      end else begin
        epoch_ticks++;
      end
    endfunction

    // Period from which an epoch end is reflected, the earliest for the lower bound and the latest
    // for the upper one, or FOREVER past the period judged
    function longint clear_period(int index, bit upper, longint period);
      longint at;
      if (index >= epoch_ends.size()) begin
        return FOREVER;
      end
      at = upper ? epoch_ends_last[index] : epoch_ends[index];
      return (at <= period) ? at : FOREVER;
    endfunction

    // Least count that the newer part keeps at the given epoch end: verdicts surely placed inside
    // the epoch that ends, less every event that may fall inside it. Without the start of that
    // epoch, or once a rebase has folded changes of it, nothing is kept for sure.
    function int epoch_kept(int index);
      longint start_first;
      longint start_last;
      longint end_first;
      longint end_last;
      int position;
      int passes;
      int events;
      position = index;
      if (position < 0 || position >= epoch_ends.size()) begin
        return 0;
      end
      if (position > 0) begin
        start_first = epoch_ends[position - 1];
        start_last = epoch_ends_last[position - 1];
        if (start_first <= count_base) begin
          return 0;
        end
      end else if (epoch_origin_valid) begin
        start_first = count_base;
        start_last = count_base;
      end else begin
        return 0;
      end
      end_first = epoch_ends[position];
      end_last = epoch_ends_last[position];
      passes = 0;
      foreach (flight_passes[pass]) begin
        if (!flight_passes[pass].skipped && !flight_passes[pass].unsure
            && flight_passes[pass].first > start_last && flight_passes[pass].last < end_first) begin
          passes++;
        end
      end
      events = 0;
      foreach (flight_events[change]) begin
        if (flight_events[change].last >= start_first && flight_events[change].first <= end_last) begin
          events++;
        end
      end
      return (passes > events) ? passes - events : 0;
    endfunction

    // Most that the count can hold after the given epoch end: every verdict that may lie in the
    // epoch that ends, or -1 once a rebase has folded verdicts of that epoch
    function int epoch_most(int index);
      longint start_first;
      int passes;
      if (index > 0) begin
        start_first = epoch_ends[index - 1];
      end else if (epoch_origin_valid) begin
        start_first = count_base;
      end else begin
        return -1;
      end
      passes = (index == 0) ? base_high : 0;
      foreach (flight_passes[pass]) begin
        if (flight_passes[pass].last >= start_first && flight_passes[pass].first <= epoch_ends_last[index]) begin
          passes++;
        end
      end
      return passes;
    endfunction

    // Lower bound of the count at the start of a period. Verdicts are placed as early and events as
    // late as their windows allow, and a verdict counts only once it has surely been sent, or when
    // it comes ahead of a context's reservation in issue order (serial below sure_before). At a
    // rebase, events that may come after the cut are left for later. An event carries no epoch, so
    // the model cannot tell how much of the older part stands for lost events, and an epoch end
    // keeps only what the newer part surely holds. The first end after reset drops the saturated
    // part and keeps every verdict, and an event that may come before it is not taken.
    function int low_walk(longint period, bit cut, longint sure_before, output bit saturated);
      int value;
      int pass_index;
      int event_index;
      int clear_index;
      value = base_low;
      saturated = base_saturated;
      pass_index = 0;
      event_index = 0;
      clear_index = 0;
      forever begin
        longint pass_at;
        longint event_at;
        longint clear_at;
        flight_change_t change;
        pass_at = FOREVER;
        while (pass_index < flight_passes.size()) begin
          change = flight_passes[pass_index];
          if (!change.skipped && !change.unsure && (change.last <= period || change.serial < sure_before)) begin
            pass_at = change.first;
            break;
          end
          pass_index++;
        end
        event_at = FOREVER;
        while (event_index < flight_events.size()) begin
          change = flight_events[event_index];
          if (change.first <= period && (!cut || change.last <= period)) begin
            event_at = (change.last < period) ? change.last : period;
            break;
          end
          event_index++;
        end
        clear_at = clear_period(clear_index, 0, period);
        if (pass_at == FOREVER && event_at == FOREVER && clear_at == FOREVER) begin
          break;
        end
        if (clear_at < pass_at && clear_at < event_at) begin
          if (saturated) begin
            saturated = 0;
          end else begin
            int kept;
            kept = epoch_kept(clear_index);
            value = (kept < value) ? kept : value;
          end
          clear_index++;
        end else if (pass_at <= event_at) begin
          value++;
          pass_index++;
        end else begin
          if (value > 0 && !saturated) begin
            value--;
          end
          event_index++;
        end
      end
      return value;
    endfunction

    function int count_low(longint period, bit cut = 0, longint sure_before = 0);
      int value;
      bit saturated;
      value = low_walk(period, cut, sure_before, saturated);
      return saturated ? COUNT_SATURATED : value;
    endfunction

    // Upper bound of the count at the start of a period. Verdicts are placed as late and events as
    // early as their windows allow, and an event counts only once it has surely been compared. At a
    // rebase, verdicts that may come after the cut are left for later. An epoch end leaves at most
    // the verdicts that may lie in its epoch, and an event that may come before the first end after
    // reset is not taken.
    function int high_walk(longint period, bit cut, output bit saturated);
      int value;
      int pass_index;
      int event_index;
      int clear_index;
      value = base_high;
      saturated = base_saturated;
      pass_index = 0;
      event_index = 0;
      clear_index = 0;
      forever begin
        longint pass_at;
        longint event_at;
        longint clear_at;
        flight_change_t change;
        pass_at = FOREVER;
        while (pass_index < flight_passes.size()) begin
          change = flight_passes[pass_index];
          if (change.first <= period && (!cut || change.last <= period)) begin
            pass_at = (change.last < period) ? change.last : period;
            break;
          end
          pass_index++;
        end
        event_at = FOREVER;
        while (event_index < flight_events.size()) begin
          change = flight_events[event_index];
          if (!change.skipped && change.last <= period) begin
            event_at = change.first;
            break;
          end
          event_index++;
        end
        clear_at = clear_period(clear_index, 1, period);
        if (pass_at == FOREVER && event_at == FOREVER && clear_at == FOREVER) begin
          break;
        end
        if (clear_at < pass_at && clear_at < event_at) begin
          int most;
          most = epoch_most(clear_index);
          if (most >= 0 && most < value) begin
            value = most;
          end
          saturated = 0;
          clear_index++;
        end else if (event_at <= pass_at) begin
          if (value > 0 && !saturated) begin
            value--;
          end
          event_index++;
        end else begin
          value++;
          pass_index++;
        end
      end
      return value;
    endfunction

    function int count_high(longint period, bit cut = 0);
      int value;
      bit saturated;
      value = high_walk(period, cut, saturated);
      return saturated ? COUNT_SATURATED : value;
    endfunction

    // An empty count may have drained the context from this period
    function void count_possible(qps_fence_context context_state, longint period);
      context_state.drain_possible = 1;
      if (!context_state.timer_expired || period <= context_state.timer_last_period) begin
        context_state.dequeue_possible = 1;
        context_state.timer_certain = 0;
      end
    endfunction

    // An empty count has surely drained the context by this period
    function void count_shown(qps_fence_context context_state, longint period);
      context_state.drain_possible = 1;
      context_state.drained = 1;
      context_state.count_certain = 1;
      if (context_state.timer_possible && period <= context_state.timer_first_period) begin
        context_state.timer_possible = 0;
        context_state.timer_certain = 0;
      end
    endfunction

    // Follow the count up to the periods that every bound can judge, and drain the contexts it shows
    function void follow_count();
      longint low_frontier;
      longint high_frontier;
      longint cut;
      low_frontier = cycle_now - 1 + ((event_first_lag < tick_first_lag + 1) ? event_first_lag : tick_first_lag + 1);
      high_frontier = known_until();
      for (longint period = low_until + 1; period <= low_frontier; period++) begin
        foreach (contexts[index]) begin
          qps_fence_context context_state;
          context_state = contexts[index];
          if (context_state.busy && period >= context_state.reservation_first
              && (!context_state.dequeue_possible || context_state.timer_certain)
              && count_low(period, 0, context_state.passes_before) == 0) begin
            count_possible(context_state, period);
          end
        end
      end
      if (low_frontier > low_until) begin
        low_until = low_frontier;
      end
      for (longint period = high_until + 1; period <= high_frontier; period++) begin
        bit wanted;
        wanted = 0;
        foreach (contexts[index]) begin
          qps_fence_context context_state;
          context_state = contexts[index];
          if (context_state.busy && period >= context_state.reservation_last && !context_state.count_certain
              && (!context_state.drained || context_state.timer_possible)) begin
            wanted = 1;
          end
        end
        if (wanted && count_high(period) == 0) begin
          foreach (contexts[index]) begin
            if (contexts[index].busy && period >= contexts[index].reservation_last) begin
              count_shown(contexts[index], period);
            end
          end
        end
      end
      if (high_frontier > high_until) begin
        high_until = high_frontier;
      end

      // Rebase below every period still to be judged, so that the windows stay short
      if (flight_passes.size() + flight_events.size() < 64) begin
        return;
      end
      cut = (low_until < high_until) ? low_until : high_until;
      if (((unresolved_since >= 0) ? unresolved_since : cycle_now) + reservation_lag - 1 < cut) begin
        cut = ((unresolved_since >= 0) ? unresolved_since : cycle_now) + reservation_lag - 1;
      end
      if (cut > count_base) begin
        rebase(cut);
      end
    endfunction

    // Fold every change placed at or before a period into the base. The cut moves below any epoch
    // end whose window it would split, so that both bounds see each end on the same side.
    function void rebase(longint period);
      int low_value;
      int high_value;
      bit low_saturated;
      bit high_saturated;
      for (int position = epoch_ends.size() - 1; position >= 0; position--) begin
        if (epoch_ends[position] <= period && epoch_ends_last[position] > period) begin
          period = epoch_ends[position] - 1;
        end
      end
      if (period <= count_base) begin
        return;
      end
      low_value = low_walk(period, 1, 0, low_saturated);
      high_value = high_walk(period, 1, high_saturated);
      if (low_saturated != high_saturated) begin
        fail("model error: the bounds of the count disagree on the first epoch end at a rebase");
      end
      while (flight_passes.size() > 0 && flight_passes[0].last <= period) begin
        base_pass_valid = 1;
        base_pass_first = flight_passes[0].first;
        base_pass_last = flight_passes[0].last;
        void'(flight_passes.pop_front());
      end
      foreach (flight_passes[position]) begin
        if (flight_passes[position].first <= period) begin
          flight_passes[position].skipped = 1;
        end
      end
      while (flight_events.size() > 0 && flight_events[0].last <= period) begin
        void'(flight_events.pop_front());
      end
      foreach (flight_events[position]) begin
        if (flight_events[position].first <= period) begin
          flight_events[position].skipped = 1;
        end
      end
      count_base = period;
      base_saturated = low_saturated;
      base_low = low_value;
      base_high = high_value;

      // Keep the epoch ends that the bounds can still take
      epoch_origin_valid = 0;
      while (epoch_ends.size() > 0 && epoch_ends[0] <= period) begin
        void'(epoch_ends.pop_front());
        void'(epoch_ends_last.pop_front());
      end
    endfunction

    // Free context for a sanction, or -1. A drained, empty context counts as free only when the bench saw a hold.
    function int free_context_for(observe_e observed);
      int oldest;
      foreach (contexts[index]) begin
        if (!contexts[index].busy) begin
          return index;
        end
      end
      if (observed != OBSERVE_HELD) begin
        return -1;
      end
      oldest = -1;
      foreach (contexts[index]) begin
        if (is_limbo(index) && (oldest < 0 || contexts[index].empty_since < contexts[oldest].empty_since)) begin
          oldest = index;
        end
      end
      if (oldest >= 0) begin
        free_context(oldest);
      end
      return oldest;
    endfunction

    function void raise_event(inout outcome_t outcome, input bit [10:0] service_flow, input bit sanction,
                              input bit collision);
      outcome.event_valid = 1;
      outcome.counter_event.service_flow = service_flow;
      outcome.counter_event.sanction = sanction;
      outcome.counter_event.collision = collision;
      expected_events.push_back(outcome.counter_event);
      match_events();
    endfunction

    // Whether a hold seen by the bench can mean either the old drained context or a new one
    function bit hold_is_ambiguous(descriptor_t descriptor, config_t configuration, dispatch_time_t dispatched);
      bit [7:0] set_index;
      bit [13:0] tag;
      int hit_way;
      int index;
      bit uncertain;
      bit [15:0] score;
      bit [15:0] sequence_gap;
      if (!(descriptor.low_latency && configuration.enable)) begin
        return 0;
      end
      set_index = hash_set(descriptor.service_flow, descriptor.digest, salt);
      tag = hash_tag(descriptor.service_flow, descriptor.digest, salt);
      hit_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (flow_table[set_index][way].valid && flow_table[set_index][way].tag == tag) begin
          hit_way = way;
        end
      end
      if (hit_way < 0) begin
        return 0;
      end
      index = fence_of(set_index, hit_way);
      if (index < 0 || !is_limbo(index) || limbo_expired(index, dispatched.cycle)) begin
        return 0;
      end

      // The other choice frees the context first, so a context is free for a new sanction
      uncertain = 0;
      score = add_saturated(decayed_of(set_index, hit_way, dispatched.stamp, configuration.aging_rate, uncertain),
                            charge(descriptor.length, descriptor.queue_delay));
      sequence_gap = descriptor.ll_sequence - flow_table[set_index][hit_way].ll_sequence;
      return score > configuration.critical_score
             && descriptor.queue_delay > {6'b0, configuration.latency_threshold}
             && !flow_table[set_index][hit_way].mark && sequence_gap < 16'h8000;
    endfunction

    // Process one descriptor in issue order. freed_choice picks the second reading of an ambiguous hold.
    function outcome_t process_descriptor(descriptor_t descriptor, config_t configuration, dispatch_time_t dispatched,
                                  observe_e observed, bit freed_choice = 0);
      outcome_t outcome;
      bit scored;
      bit [7:0] set_index;
      bit [13:0] tag;
      int hit_way;
      int index;
      entry_t entry;
      bit [15:0] new_charge;

      outcome = '{default: 0};
      outcome.way = -1;
      outcome.context_index = -1;
      scored = descriptor.low_latency && configuration.enable;
      set_index = hash_set(descriptor.service_flow, descriptor.digest, salt);
      tag = hash_tag(descriptor.service_flow, descriptor.digest, salt);
      outcome.set_index = set_index;
      outcome.tag = tag;
      new_charge = charge(descriptor.length, descriptor.queue_delay);

      // Free drained contexts that have been empty long enough
      foreach (contexts[context_index]) begin
        if (limbo_expired(context_index, dispatched.cycle)) begin
          free_context(context_index);
        end
      end

      // Look up the set
      hit_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (flow_table[set_index][way].valid && flow_table[set_index][way].tag == tag) begin
          hit_way = way;
        end
      end
      outcome.hit = (hit_way >= 0);
      outcome.way = hit_way;

      // Hold behind a fence
      if (hit_way >= 0) begin
        index = fence_of(set_index, hit_way);
        if (index >= 0) begin
          if (!is_limbo(index) || (observed == OBSERVE_HELD && !freed_choice)) begin
            if (observed == OBSERVE_SENT) begin
              fail($sformatf("pointer 0x%05h was sent while its microflow (set %0d way %0d) is fenced by context %0d with %0d held",
                             descriptor.buffer_pointer, set_index, hit_way, index, contexts[index].held.size()));
            end
            hold(index, descriptor);
            outcome.held = 1;
            outcome.context_index = index;

            // Mark the entry of a held low-latency packet, keeping score and time
            if (descriptor.low_latency) begin
              entry = flow_table[set_index][hit_way];
              entry.mark = 1;
              entry.ll_sequence = descriptor.ll_sequence;
              write_entry(set_index, hit_way, entry, entry_time[set_index][hit_way]);
            end
            descriptors_done++;
            check_table_reads();
            return outcome;
          end
          free_context(index);
        end
      end

      if (!scored) begin
        // Unscored
        outcome.verdict = make_verdict(descriptor, !descriptor.low_latency, CAUSE_NOT_PROTECTED);
        if (descriptor.low_latency && hit_way >= 0) begin
          entry = flow_table[set_index][hit_way];
          entry.mark = 0;
          entry.ll_sequence = descriptor.ll_sequence;
          write_entry(set_index, hit_way, entry, entry_time[set_index][hit_way]);
        end
      end else if (hit_way >= 0) begin
        // Scored hit
        bit [15:0] new_score;
        bit sanction;
        entry = flow_table[set_index][hit_way];
        new_score = add_saturated(decayed_of(set_index, hit_way, dispatched.stamp, configuration.aging_rate,
                                             outcome.uncertain), new_charge);
        sanction = new_score > configuration.critical_score
                   && descriptor.queue_delay > {6'b0, configuration.latency_threshold};
        entry.score = new_score;
        entry.last_update = dispatched.stamp[15:0];
        if (!sanction) begin
          entry.mark = 0;
          entry.ll_sequence = descriptor.ll_sequence;
          outcome.verdict = make_verdict(descriptor, 1'b0, CAUSE_PASSED);
        end else begin
          raise_event(outcome, descriptor.service_flow, 1'b1, 1'b0);
          if (entry.mark || !at_or_after(descriptor.ll_sequence, entry.ll_sequence)) begin
            stale_redirects++;
            entry.mark = 1;
            entry.ll_sequence = descriptor.ll_sequence;
            outcome.verdict = make_verdict(descriptor, 1'b1, CAUSE_SANCTIONED);
          end else begin
            index = free_context_for(observed);
            if (index >= 0) begin
              allocate(index, descriptor.service_flow, set_index, hit_way, entry.ll_sequence, dispatched, observed);
              entry.mark = 1;
              entry.ll_sequence = descriptor.ll_sequence;
              hold(index, descriptor);
              outcome.held = 1;
              outcome.allocated = 1;
              outcome.context_index = index;
            end else begin
              unfenced_sanctions++;
              entry.mark = 0;
              entry.ll_sequence = descriptor.ll_sequence;
              outcome.verdict = make_verdict(descriptor, 1'b0, CAUSE_SANCTIONED);
            end
          end
        end
        write_entry(set_index, hit_way, entry, dispatched.stamp);
      end else begin
        // Scored miss takes an invalid way first, then the least decayed score, never a fenced way
        int victim;
        bit [15:0] victim_score;
        victim = -1;
        victim_score = 0;
        for (int way = 0; way < WAYS; way++) begin
          if (!flow_table[set_index][way].valid && fence_of(set_index, way) < 0) begin
            victim = way;
            break;
          end
        end
        if (victim < 0) begin
          for (int way = 0; way < WAYS; way++) begin
            bit [15:0] candidate;
            if (fence_of(set_index, way) >= 0) begin
              continue;
            end
            candidate = decayed_of(set_index, way, dispatched.stamp, configuration.aging_rate, outcome.uncertain);
            if (victim < 0 || candidate < victim_score) begin
              victim = way;
              victim_score = candidate;
            end
          end
        end
        outcome.verdict = make_verdict(descriptor, 1'b0, CAUSE_PASSED);
        if (victim < 0) begin
          raise_event(outcome, descriptor.service_flow, 1'b0, 1'b1);
        end else begin
          if (flow_table[set_index][victim].valid && victim_score > 0) begin
            raise_event(outcome, descriptor.service_flow, 1'b0, 1'b1);
          end
          entry.valid = 1;
          entry.tag = tag;
          entry.mark = 0;
          entry.score = new_charge;
          entry.last_update = dispatched.stamp[15:0];
          entry.ll_sequence = descriptor.ll_sequence;
          write_entry(set_index, victim, entry, dispatched.stamp);
          outcome.way = victim;
        end
      end

      // Compare with what the bench saw
      if (observed == OBSERVE_HELD && !outcome.held) begin
        fail($sformatf("pointer 0x%05h got no verdict in issue order, but the model sends it: %s",
                       descriptor.buffer_pointer, verdict_text(outcome.verdict)));
      end
      if (observed == OBSERVE_SENT && outcome.held) begin
        fail($sformatf("pointer 0x%05h was sent, but the model holds it in a new fence context (set %0d way %0d)",
                       descriptor.buffer_pointer, set_index, outcome.way));
      end
      if (!outcome.held && outcome.verdict.queue == 1'b0) begin
        note_pass(descriptor.buffer_pointer, dispatched.cycle, observed == OBSERVE_SENT, 1'b0);
      end
      descriptors_done++;
      check_table_reads();
      return outcome;
    endfunction

    // Release seen by the bench, which must head the list of a context that can be drained
    function void take_release(verdict_t verdict);
      foreach (contexts[index]) begin
        qps_fence_context context_state;
        context_state = contexts[index];
        if (!context_state.busy || context_state.held.size() == 0) begin
          continue;
        end
        if (context_state.held[0].buffer_pointer != verdict.buffer_pointer) begin
          continue;
        end
        if (!context_state.drain_possible) begin
          fail($sformatf("pointer 0x%05h was released before its fence (flow %0d, recorded sequence %0d) could drain",
                         verdict.buffer_pointer, context_state.service_flow, context_state.recorded));
        end
        if (context_state.held[0] != verdict) begin
          fail($sformatf("release differs: expected %s, seen %s", verdict_text(context_state.held[0]),
                         verdict_text(verdict)));
        end
        context_state.drained = 1;
        void'(context_state.held.pop_front());
        if (context_state.held.size() == 0) begin
          context_state.empty_since = cycle_now;
        end
        if (release_order_check) begin
          check_rotation(index);
        end
        return;
      end
      fail($sformatf("release of pointer 0x%05h, which heads no fence list (out of order or never held)",
                     verdict.buffer_pointer));
    endfunction

    // Round robin among drained contexts: while one waits with descriptors, no other is served twice.
    // A context's wait is judged only after release_slack releases of others, which may have been
    // selected before the slice saw it drained.
    function void check_rotation(int served);
      contexts[served].passed_by.delete();
      if (contexts[served].held.size() == 0) begin
        contexts[served].waiting = 0;
      end
      foreach (contexts[index]) begin
        qps_fence_context context_state;
        context_state = contexts[index];
        if (index == served) begin
          continue;
        end
        if (!(context_state.busy && context_state.drained && context_state.held.size() > 0)) begin
          context_state.waiting = 0;
          continue;
        end
        if (!context_state.waiting) begin
          context_state.waiting = 1;
          context_state.slack_left = release_slack;
          context_state.passed_by.delete();
        end
        if (context_state.slack_left > 0) begin
          context_state.slack_left--;
        end else if (context_state.passed_by.exists(contexts[served].serial)) begin
          fail($sformatf("drained fence of flow %0d (set %0d way %0d, %0d held) was passed over while another fence was served twice",
                         context_state.service_flow, context_state.set_index, context_state.way,
                         context_state.held.size()));
        end else begin
          context_state.passed_by[contexts[served].serial] = 1;
        end
      end
    endfunction

    // Free every drained, empty context, once the slice has been idle for a while
    function void settle();
      foreach (contexts[index]) begin
        if (contexts[index].busy && contexts[index].drained && contexts[index].held.size() == 0) begin
          free_context(index);
        end
      end
    endfunction

    // Counter events seen at the port, compared in issue order
    function void observe_event(counter_event_t counter_event);
      observed_events.push_back(counter_event);
      match_events();
    endfunction

    function void match_events();
      while (expected_events.size() > 0 && observed_events.size() > 0) begin
        counter_event_t expected;
        counter_event_t seen;
        expected = expected_events.pop_front();
        seen = observed_events.pop_front();
        events_matched++;
        if (expected != seen) begin
          fail($sformatf("counter event %0d: expected flow %0d sanction %0d collision %0d, seen flow %0d sanction %0d collision %0d",
                         events_matched, expected.service_flow, expected.sanction, expected.collision,
                         seen.service_flow, seen.sanction, seen.collision));
        end
      end
    endfunction

    // Counts
    function int busy_contexts();
      int count;
      count = 0;
      foreach (contexts[index]) begin
        count += contexts[index].busy;
      end
      return count;
    endfunction

    function int held_total();
      int count;
      count = 0;
      foreach (contexts[index]) begin
        count += contexts[index].held.size();
      end
      return count;
    endfunction

    function int buffer_free();
      return BUFFER_ENTRIES - held_total();
    endfunction

    // Table word as the register block shows it
    function bit [31:0] table_word(int way, int set_index, bit half);
      entry_t entry;
      entry = flow_table[set_index][way];
      return half ? entry[63:32] : entry[31:0];
    endfunction

    // Whether the sweep may have rewritten this entry's time
    function bit time_unknown(int way, int set_index);
      return flow_table[set_index][way].valid
             && time_now - entry_time[set_index][way] >= HALF_SEQUENCE - sweep_lag;
    endfunction

    // Check a table read taken at quiescence
    function void check_table_read(int way, int set_index, bit half, bit [31:0] observed);
      bit [31:0] expected;
      expected = table_word(way, set_index, half);
      if (time_unknown(way, set_index)) begin
        // The time field may hold now - 2^15 from any sweep visit since the entry aged past half the range
        bit [15:0] observed_time;
        bit [15:0] age;
        observed_time = half ? observed[15:0] : observed[31:16];
        age = time_now[15:0] - observed_time;
        if (half) begin
          expected[15:0] = observed_time;
        end else begin
          expected[31:16] = observed_time;
        end
        if (!(observed_time == flow_table[set_index][way].last_update
              && time_now - entry_time[set_index][way] < 3 * HALF_SEQUENCE / 2 + SWEEP_INTERVAL)
            && !(age >= 16'h8000 && age <= 16'hC000 + SWEEP_INTERVAL)) begin
          fail($sformatf("table way %0d set %0d: time %0d is neither the last update nor a sweep rewrite at now %0d",
                         way, set_index, observed_time, time_now[15:0]));
        end
      end
      if (observed != expected) begin
        fail($sformatf("table way %0d set %0d half %0d: expected 0x%08h, read 0x%08h (entry %s)",
                       way, set_index, half, expected, observed, entry_text(flow_table[set_index][way])));
      end
    endfunction

    // Table read taken during traffic, which must show the entry after some count of descriptors in [first, last]
    function void watch_table_read(int way, int set_index, bit half, longint first, longint last, bit [31:0] observed);
      table_read_t read;
      read.way = way;
      read.set_index = set_index;
      read.half = half;
      read.first = first;
      read.last = last;
      read.observed = observed;
      pending_reads.push_back(read);
      check_table_reads();
    endfunction

    function void check_table_reads();
      for (int position = 0; position < pending_reads.size(); position++) begin
        table_read_t read;
        bit matched;
        read = pending_reads[position];
        if (read.last > descriptors_done) begin
          continue;
        end
        matched = 0;
        for (longint count = read.first; count <= read.last; count++) begin
          entry_t entry;
          entry = entry_after(read.set_index, read.way, count);
          if ((read.half ? entry[63:32] : entry[31:0]) == read.observed) begin
            matched = 1;
          end
        end
        if (!matched) begin
          entry_t entry;
          entry = entry_after(read.set_index, read.way, read.last);
          fail($sformatf("table read of way %0d set %0d half %0d returned 0x%08h, which no state after %0d to %0d descriptors shows (after %0d: %s)",
                         read.way, read.set_index, read.half, read.observed, read.first, read.last, read.last,
                         entry_text(entry)));
        end
        pending_reads.delete(position);
        position--;
      end
    endfunction

    // Register block
    function bit [31:0] register_value(bit [11:0] address);
      if (address <= SLICE_TABLE_LAST) begin
        return table_word(address[10:9], address[8:1], address[0]);
      end
      case (address)
        SLICE_STATUS: return {8'd0, 8'(buffer_free()), 3'd0, 5'(busy_contexts()), 7'd0, timer_sticky_low};
        SLICE_SALT: return salt;
        SLICE_HOLD_LIMIT: return {16'd0, hold_limit};
        SLICE_UNFENCED_SANCTIONS: return {16'd0, 16'((unfenced_sanctions > 65535) ? 65535 : unfenced_sanctions)};
        SLICE_TIMER_DRAINS: return {16'd0, 16'((timer_drains_low > 65535) ? 65535 : timer_drains_low)};
        SLICE_STALE_REDIRECTS: return {16'd0, 16'((stale_redirects > 65535) ? 65535 : stale_redirects)};
        default: return 32'd0;
      endcase
    endfunction

    // Check a register read taken at quiescence. RESERVE_STALLS counts cycles and is left to the bench.
    function void check_register(bit [11:0] address, bit [31:0] observed);
      bit [31:0] expected;
      if (address <= SLICE_TABLE_LAST) begin
        check_table_read(address[10:9], address[8:1], address[0], observed);
        return;
      end
      expected = register_value(address);
      if (address == SLICE_STATUS) begin
        bit sticky_low;
        sticky_low = timer_sticky_low;
        foreach (contexts[index]) begin
          sticky_low |= contexts[index].busy && contexts[index].timer_certain;
        end
        expected[0] = sticky_low;
        if (!sticky_low && timer_sticky_high) begin
          expected[0] = observed[0];
        end
      end
      if (address == SLICE_TIMER_DRAINS) begin
        int unsigned low;
        int unsigned high;
        low = timer_drains_low;
        high = timer_drains_high;
        foreach (contexts[index]) begin
          low += contexts[index].busy && contexts[index].timer_certain;
          high += contexts[index].busy && contexts[index].timer_possible;
        end
        if (observed[31:16] != 0 || observed[15:0] < ((low > 65535) ? 65535 : low)
            || observed[15:0] > ((high > 65535) ? 65535 : high)) begin
          fail($sformatf("TIMER_DRAINS read %0d, expected %0d to %0d", observed, low, high));
        end
        return;
      end
      if (address == SLICE_RESERVE_STALLS) begin
        fail("RESERVE_STALLS has no model value");
        return;
      end
      if (observed != expected) begin
        fail($sformatf("slice register 0x%03h: expected 0x%08h, read 0x%08h", address, expected, observed));
      end
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data);
      case (address)
        SLICE_STATUS: begin
          if (data[0]) begin
            timer_sticky_low = 0;
            timer_sticky_high = 0;
            foreach (contexts[index]) begin
              contexts[index].timer_certain = 0;
            end
          end
        end
        SLICE_SALT: salt = data;
        SLICE_HOLD_LIMIT: begin
          hold_limit = data[15:0];
          epoch_ticks = 0;
        end
        default: ;
      endcase
    endfunction

    // Everything the bench saw is accounted for
    function void check_idle();
      if (expected_events.size() != 0) begin
        fail($sformatf("%0d counter events expected but never seen, first for flow %0d",
                       expected_events.size(), expected_events[0].service_flow));
      end
      if (observed_events.size() != 0) begin
        fail($sformatf("%0d counter events seen that no descriptor explains, first for flow %0d",
                       observed_events.size(), observed_events[0].service_flow));
      end
      if (pending_reads.size() != 0) begin
        fail($sformatf("%0d table reads never judged", pending_reads.size()));
      end
    endfunction
  endclass

  // Top model with configuration, counters, top registers and four slices
  class qps_top_model;
    config_t        configuration [SERVICE_FLOWS];
    bit [11:0]      staged_aging_rate;
    bit [15:0]      staged_critical_score;
    bit [15:0]      sanction_count [SERVICE_FLOWS];
    bit [15:0]      collision_count [SERVICE_FLOWS];
    bit [15:0]      prescale;
    bit [15:0]      lost_events;
    bit             lost_sticky;
    bit [15:0]      time_value;
    qps_slice_model slices [SLICES];

    function new(int contexts_wanted = FENCE_CONTEXTS);
      foreach (slices[index]) begin
        slices[index] = new(contexts_wanted);
      end
      reset();
    endfunction

    // State after initialization
    function void reset();
      foreach (configuration[flow]) begin
        configuration[flow] = '0;
        sanction_count[flow] = 0;
        collision_count[flow] = 0;
      end
      staged_aging_rate = 0;
      staged_critical_score = 0;
      prescale = PRESCALE_RESET;
      lost_events = 0;
      lost_sticky = 0;
      time_value = 0;
      foreach (slices[index]) begin
        slices[index].reset();
      end
    endfunction

    function int owner(bit [10:0] service_flow);
      return service_flow[1:0];
    endfunction

    function descriptor_t slice_descriptor(bit [127:0] ingress_descriptor);
      return descriptor_t'(ingress_descriptor[109:0]);
    endfunction

    // Counter event retired by the read-modify-write unit
    function void counter_event(bit [10:0] service_flow, bit sanction, bit collision);
      if (sanction) begin
        sanction_count[service_flow] = increment_saturated(sanction_count[service_flow]);
      end
      if (collision) begin
        collision_count[service_flow] = increment_saturated(collision_count[service_flow]);
      end
    endfunction

    // Counter event dropped at a full event FIFO
    function void lost_event();
      lost_events = increment_saturated(lost_events);
      lost_sticky = 1;
    endfunction

    // Counter word in the 256x256 SRAM, lane k holding flow 8 x word + k with the collision count above
    function bit [255:0] counter_word(int word);
      bit [255:0] value;
      for (int lane = 0; lane < 8; lane++) begin
        value[32 * lane +: 32] = {collision_count[8 * word + lane], sanction_count[8 * word + lane]};
      end
      return value;
    endfunction

    function void register_write(bit [15:0] address, bit [31:0] data);
      if (address < 16'h1000) begin
        if (!address[0]) begin
          staged_aging_rate = data[27:16];
          staged_critical_score = data[15:0];
        end else begin
          configuration[address[11:1]] = {data[31], data[9:0], staged_aging_rate, staged_critical_score};
        end
      end else if (address < 16'h1800) begin
        sanction_count[address[10:0]] = data[15:0];
        collision_count[address[10:0]] = data[31:16];
      end else if (address == TOP_STATUS) begin
        if (data[1]) begin
          lost_sticky = 0;
        end
      end else if (address == TOP_PRESCALE) begin
        prescale = data[15:0];
      end else if (address >= TOP_SLICE_BASE && address < 16'h8000) begin
        slices[address[13:12]].register_write(address[11:0], data);
      end
    endfunction

    // Register value as the model holds it. TIME reads time_value, which the caller keeps.
    function bit [31:0] register_read(bit [15:0] address);
      config_t word;
      if (address < 16'h1000) begin
        word = configuration[address[11:1]];
        return address[0] ? {word.enable, 21'd0, word.latency_threshold}
                          : {4'd0, word.aging_rate, word.critical_score};
      end
      if (address < 16'h1800) begin
        return {collision_count[address[10:0]], sanction_count[address[10:0]]};
      end
      if (address >= TOP_SLICE_BASE && address < 16'h8000) begin
        return slices[address[13:12]].register_value(address[11:0]);
      end
      case (address)
        TOP_STATUS: return {30'd0, lost_sticky, 1'b1};
        TOP_PRESCALE: return {16'd0, prescale};
        TOP_LOST_EVENTS: return {16'd0, lost_events};
        TOP_TIME: return {16'd0, time_value};
        default: return 32'd0;
      endcase
    endfunction
  endclass

endpackage
