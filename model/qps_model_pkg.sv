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
    bit [14:0] tag;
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
    bit [14:0]      tag;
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

  function automatic bit [14:0] hash_tag(bit [10:0] service_flow, bit [31:0] digest, bit [31:0] salt);
    bit [31:0] mix;
    mix = hash_mix(service_flow, digest, salt);
    return mix[22:8] ^ {6'b0, mix[31:23]};
  endfunction

  // Digest that lands on a given set and tag, one of 512 chosen by high
  function automatic bit [31:0] digest_for(bit [10:0] service_flow, bit [31:0] salt, bit [7:0] set_index,
                                           bit [14:0] tag, bit [8:0] high);
    bit [31:0] mix;
    mix[31:23] = high;
    mix[22:8] = tag ^ {6'b0, high};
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
    return $sformatf("valid %0d tag 0x%04h score %0d time %0d sequence %0d",
                     entry.valid, entry.tag, entry.score, entry.last_update, entry.ll_sequence);
  endfunction

  // One fence context
  class qps_fence_context;
    bit          busy;
    bit [10:0]   service_flow;
    bit [7:0]    set_index;
    bit [1:0]    way;
    bit [15:0]   recorded;
    verdict_t    held [$];

    // Drain knowledge, possible and certain, by dequeue event or timer
    bit          drain_possible;
    bit          drained;
    bit          dequeue_possible;
    bit          timer_possible;
    bit          timer_certain;
    longint      timer_certain_cycle;

    // Drained by the latest event at the reservation, or by an event soon after it, which a later
    // event compared before the reservation would undo
    bit          early_drain;
    bit          released;

    // Allocation window, from dispatch to the model's decision
    longint      allocation_cycle;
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
      duplicate.timer_possible = timer_possible;
      duplicate.timer_certain = timer_certain;
      duplicate.timer_certain_cycle = timer_certain_cycle;
      duplicate.early_drain = early_drain;
      duplicate.released = released;
      duplicate.allocation_cycle = allocation_cycle;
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
  // lookup, the hold timer against a tick) are kept as possible and certain knowledge, or split by
  // hold_is_ambiguous() into two models that the bench runs side by side until one contradicts
  // what is seen. Each cycle the bench calls set_cycle() before time_tick(), dequeue() and the rest.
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

    // Cycles after dispatch in which an event may still be compared before the reservation, for a
    // bench that processes each descriptor at dispatch (0 when it processes them after S4)
    int          allocation_window;

    // Cycles by which a descriptor's S4 can trail its dispatch
    int          issue_lag;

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

    typedef struct {
      longint    cycle;
      bit [10:0] service_flow;
      bit [15:0] ll_sequence;
    } passage_t;
    passage_t    passage_log [$];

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
      allocation_window = 0;
      issue_lag = 64;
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
      passage_log.delete();
      history.delete();
      pending_reads.delete();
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
      duplicate.allocation_window = allocation_window;
      duplicate.issue_lag = issue_lag;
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
      duplicate.passage_log = passage_log;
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
    endfunction

    // Advance time by one unit (absolute time, time_now = its low 16 bits)
    function void time_tick();
      time_now++;
      ticks++;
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
      if (longest >= effective_limit()) begin
        context_state.drain_possible = 1;
        context_state.timer_possible = 1;
        timer_sticky_high = 1;
      end
      if (shortest >= effective_limit()) begin
        context_state.drained = 1;
        context_state.timer_certain = !context_state.dequeue_possible;
        context_state.timer_certain_cycle = cycle_now;
      end
    endfunction

    // Dequeue event as driven at the slice's port in the current cycle
    function void dequeue(bit [10:0] service_flow, bit [15:0] ll_sequence);
      dequeue_record_t record;
      record.cycle = cycle_now;
      record.service_flow = service_flow;
      record.ll_sequence = ll_sequence;
      dequeue_log.push_back(record);
      if (dequeue_log.size() > 4096) begin
        void'(dequeue_log.pop_front());
      end
      foreach (contexts[index]) begin
        qps_fence_context context_state;
        bit drains;
        context_state = contexts[index];
        if (!context_state.busy) begin
          continue;
        end
        drains = context_state.service_flow == service_flow && at_or_after(ll_sequence, context_state.recorded);

        // An event soon after a reservation that the bench took early may still come before it, and
        // then it replaces the latest event that the new context was drained by
        if (allocation_window > 0 && !context_state.released
            && cycle_now - context_state.allocation_cycle <= allocation_window) begin
          if (!drains && context_state.early_drain) begin
            context_state.drained = 0;
            context_state.early_drain = 0;
          end else if (drains && !context_state.drained) begin
            context_state.early_drain = 1;
          end
        end
        if (!drains) begin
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
                           dispatch_time_t dispatched);
      qps_fence_context context_state;
      context_state = new();
      context_state.busy = 1;
      context_state.service_flow = service_flow;
      context_state.set_index = set_index;
      context_state.way = way;
      context_state.recorded = recorded;
      context_state.empty_since = -1;
      context_state.allocation_cycle = dispatched.cycle;
      context_state.allocation_ticks_early = dispatched.ticks;
      context_state.allocation_ticks_late = ticks;
      allocations++;
      context_state.serial = allocations;
      contexts[index] = context_state;

      // Take dequeue events and ticks that may have met the new context
      begin
        bit certain;
        bit possible;
        latest_drain(service_flow, recorded, dispatched.cycle, certain, possible);
        if (possible) begin
          context_state.drain_possible = 1;
          context_state.dequeue_possible = 1;
        end
        if (certain) begin
          context_state.drained = 1;
          context_state.early_drain = 1;
        end
      end
      if (ticks - context_state.allocation_ticks_early >= effective_limit()) begin
        context_state.drain_possible = 1;
        context_state.timer_possible = 1;
        timer_sticky_high = 1;
      end
    endfunction

    // Whether a descriptor that passed S4 after the given cycle dropped this kept event
    function bit dropped_since(dequeue_record_t record, longint since);
      for (int position = passage_log.size() - 1; position >= 0; position--) begin
        bit [1:0] gap;
        if (passage_log[position].cycle <= since) begin
          break;
        end
        gap = passage_log[position].ll_sequence[15:14] - record.ll_sequence[15:14];
        if (passage_log[position].service_flow == record.service_flow && gap[1]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit shows_drain(dequeue_record_t record, bit [10:0] service_flow, bit [15:0] recorded);
      return record.service_flow == service_flow && at_or_after(record.ll_sequence, recorded);
    endfunction

    // Whether the slice's latest event at the reservation drains the new context. An event driven
    // before the dispatch is compared before the reservation, and a later one before or after it.
    // A low-latency descriptor dispatched after an event surely drops it on its way through S4, one
    // dispatched up to issue_lag cycles before it may, and the drop counts only from the next cycle.
    function void latest_drain(bit [10:0] service_flow, bit [15:0] recorded, longint dispatch_cycle,
                               output bit certain, output bit possible);
      bit window_seen;
      bit window_all;
      certain = 0;
      possible = 0;
      window_seen = 0;
      window_all = 1;
      for (int position = dequeue_log.size() - 1; position >= 0; position--) begin
        dequeue_record_t record;
        record = dequeue_log[position];
        if (record.cycle >= dispatch_cycle) begin
          window_seen = 1;
          if (shows_drain(record, service_flow, recorded)) begin
            possible = 1;
          end else begin
            window_all = 0;
          end
          if (dropped_since(record, record.cycle - issue_lag)) begin
            window_all = 0;
          end
          continue;
        end

        // Latest event before the dispatch
        if (shows_drain(record, service_flow, recorded)) begin
          if (!dropped_since(record, record.cycle)) begin
            possible = 1;
          end
          if (!window_seen && !dropped_since(record, record.cycle - issue_lag)) begin
            certain = 1;
          end
        end
        break;
      end
      if (window_seen && window_all) begin
        certain = 1;
      end
    endfunction

    function void note_passage(descriptor_t descriptor, dispatch_time_t dispatched);
      passage_t passage;
      if (!descriptor.low_latency) begin
        return;
      end
      passage.cycle = dispatched.cycle;
      passage.service_flow = descriptor.service_flow;
      passage.ll_sequence = descriptor.ll_sequence;
      passage_log.push_back(passage);
      if (passage_log.size() > 4096) begin
        void'(passage_log.pop_front());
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
      bit [14:0] tag;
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
             && sequence_gap < 16'h8000;
    endfunction

    // Process one descriptor in issue order. freed_choice picks the second reading of an ambiguous hold.
    function outcome_t process_descriptor(descriptor_t descriptor, config_t configuration, dispatch_time_t dispatched,
                                  observe_e observed, bit freed_choice = 0);
      outcome_t outcome;
      bit scored;
      bit [7:0] set_index;
      bit [14:0] tag;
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

            // Mark the sequence of a held low-latency packet stale, keeping score and time
            if (descriptor.low_latency) begin
              entry = flow_table[set_index][hit_way];
              entry.ll_sequence = {!descriptor.ll_sequence[15], descriptor.ll_sequence[14:0]};
              write_entry(set_index, hit_way, entry, entry_time[set_index][hit_way]);
            end
            note_passage(descriptor, dispatched);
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
          entry.ll_sequence = descriptor.ll_sequence;
          outcome.verdict = make_verdict(descriptor, 1'b0, CAUSE_PASSED);
        end else begin
          raise_event(outcome, descriptor.service_flow, 1'b1, 1'b0);
          if (!at_or_after(descriptor.ll_sequence, entry.ll_sequence)) begin
            stale_redirects++;
            entry.ll_sequence = {!descriptor.ll_sequence[15], descriptor.ll_sequence[14:0]};
            outcome.verdict = make_verdict(descriptor, 1'b1, CAUSE_SANCTIONED);
          end else begin
            index = free_context_for(observed);
            if (index >= 0) begin
              allocate(index, descriptor.service_flow, set_index, hit_way, entry.ll_sequence, dispatched);
              entry.ll_sequence = {!descriptor.ll_sequence[15], descriptor.ll_sequence[14:0]};
              hold(index, descriptor);
              outcome.held = 1;
              outcome.allocated = 1;
              outcome.context_index = index;
            end else begin
              unfenced_sanctions++;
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
      note_passage(descriptor, dispatched);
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
        context_state.released = 1;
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
        SLICE_HOLD_LIMIT: hold_limit = data[15:0];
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
