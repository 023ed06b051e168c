// Engine bookkeeping for the top testbench

package qps_top_engine_pkg;

  import qps_model_pkg::*;

  localparam int SAFE_MARGIN = 48;

  // Cycles from the bench's view to the periods in which a slice reflects each change: the
  // reservation from acceptance, a verdict in the count from acceptance and from the cycle it is
  // taken at the port, an event from the cycle it is driven, and a time unit from the cycle the
  // bench advances its time
  localparam int RESERVATION_LAG = 8;
  localparam int PASS_FIRST_LAG = 10;
  localparam int PASS_SEEN_LAG = -5;
  localparam int EVENT_FIRST_LAG = 3;
  localparam int EVENT_LAST_LAG = 5;
  localparam int TICK_FIRST_LAG = -1;
  localparam int TICK_LAST_LAG = 3;
  localparam int REPORTED_ERRORS = 20;
  localparam int KIND_EXACT = 0;
  localparam int KIND_WILD = 1;

  // Descriptor as sent, with its reserved bits and microflow
  typedef struct {
    descriptor_t fields;
    bit [17:0]   reserved;
    int          microflow;
  } stimulus_t;

  typedef struct {
    verdict_t  expected;
    verdict_t  alternative;
    bit        has_alternative;
    bit        wild;
    bit        held;
    bit        may_lose;
    int        slice;
    int        microflow;
    int        context_index;
    longint    accept_cycle;
    bit [10:0] flow;
  } expectation_t;

  // Error reporting
  int error_count = 0;
  string first_error = "";
  longint now_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= REPORTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", now_cycle, message);
    end
  endfunction

  // Reference model of the engine
  qps_top_model model;

  function automatic void collect_model_errors();
    for (int s = 0; s < SLICES; s++) begin
      if (model.slices[s].error != "") begin
        fail($sformatf("slice %0d model: %s", s, model.slices[s].error));
        model.slices[s].error = "";
      end
    end
  endfunction

  function automatic bit [127:0] descriptor_word(stimulus_t d);
    return {d.reserved, d.fields};
  endfunction

  function automatic string word_text(bit [63:0] v);
    return verdict_text(verdict_t'(v));
  endfunction

  // Microflows
  int microflow_count = 0;
  bit [10:0] mf_flow[$];
  bit [31:0] mf_digest[$];
  int mf_slice[$];
  int mf_set[$];
  int mf_tag[$];
  int mf_kind[$];
  int mf_ll_percent[$];
  int mf_length_low[$];
  int mf_length_high[$];
  int mf_delay_low[$];
  int mf_delay_high[$];
  bit [15:0] flow_sequence[SERVICE_FLOWS];
  bit [19:0] next_pointer = 20'd1;

  // Configuration writes in flight
  bit      cfg_pending[SERVICE_FLOWS];
  bit      cfg_window[SERVICE_FLOWS];
  bit      cfg_new_seen[SERVICE_FLOWS];
  config_t new_config[SERVICE_FLOWS];

  // Entries written while the time was not known
  bit      time_suspect[SLICES][SETS][WAYS];
  bit      set_tainted[SLICES][SETS];

  // Dequeue protocol state per context
  bit      ctx_closing[SLICES][FENCE_CONTEXTS];
  longint  ctx_close_cycle[SLICES][FENCE_CONTEXTS];
  int      set_block[SLICES][SETS];
  longint  set_last_accept[SLICES][SETS];
  longint  last_allocation[SERVICE_FLOWS];

  // Event totals without saturation
  int      total_sanction[SERVICE_FLOWS];
  int      total_collision[SERVICE_FLOWS];
  bit      flow_counted[SERVICE_FLOWS];
  longint  event_log[int][$];

  // Acceptance edges per slice, for table reads against traffic
  longint  slice_accepts[SLICES][$];

  // Most held descriptors seen per slice, and slices with unpredicted microflows
  int      max_held[SLICES];
  bit      slice_wild[SLICES];

  // Timebase
  bit        time_known = 1'b0;
  longint    time_anchor_cycle = 0;
  longint    time_anchor_value = 0;
  int        time_prescale = 900;

  // Scoreboard
  expectation_t pending[int];
  int microflow_order[int][$];
  int slice_order[SLICES][$];
  longint accepted_count = 0;
  longint delivered_count = 0;
  longint held_count = 0;
  int largest_latency = 0;

  // Queue manager low-latency queues
  bit [15:0] ll_sequence[int][$];
  longint    ll_ready[int][$];
  int        ll_active[$];
  bit        ll_listed[SERVICE_FLOWS];
  bit        flow_withheld[SERVICE_FLOWS];
  bit        flow_wild[SERVICE_FLOWS];

  // The queue manager keeps its low-latency queues through a core reset when set
  bit        queues_kept = 1'b0;

  function automatic longint time_at(longint at_cycle);
    return time_anchor_value + (at_cycle - time_anchor_cycle) / longint'(time_prescale);
  endfunction

  function automatic bit [15:0] stamp_at(longint at_cycle);
    return 16'(time_at(at_cycle));
  endfunction

  // Advance the model's time units to a core cycle
  function automatic void follow_time(longint at_cycle);
    longint target;
    for (int s = 0; s < SLICES; s++) begin
      model.slices[s].set_cycle(at_cycle);
    end
    if (!time_known) begin
      return;
    end
    target = time_at(at_cycle);
    while (model.slices[0].time_now < target) begin
      for (int s = 0; s < SLICES; s++) begin
        model.slices[s].time_tick();
      end
    end
  endfunction

  // Restart the model's time at a known value
  function automatic void anchor_time(longint at_cycle, longint value, int prescale);
    time_known = 1'b1;
    time_anchor_cycle = at_cycle;
    time_anchor_value = value;
    time_prescale = prescale;
    for (int s = 0; s < SLICES; s++) begin
      model.slices[s].time_now = value;
    end
  endfunction

  // State of the core domain after initialization
  function automatic void model_core_reset();
    model.reset();
    for (int f = 0; f < SERVICE_FLOWS; f++) begin
      cfg_pending[f] = 1'b0;
      cfg_window[f] = 1'b0;
      cfg_new_seen[f] = 1'b0;
      total_sanction[f] = 0;
      total_collision[f] = 0;
      flow_counted[f] = 1'b0;
      last_allocation[f] = -1000;
      if (!queues_kept) begin
        ll_listed[f] = 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < SETS; set++) begin
        set_tainted[s][set] = 1'b0;
        set_block[s][set] = 0;
        set_last_accept[s][set] = -1000;
        for (int w = 0; w < WAYS; w++) begin
          time_suspect[s][set][w] = 1'b0;
        end
      end
      for (int c = 0; c < FENCE_CONTEXTS; c++) begin
        ctx_closing[s][c] = 1'b0;
      end
      model.slices[s].time_now = 0;
      model.slices[s].ticks = 0;
      slice_order[s].delete();
      slice_accepts[s].delete();
      max_held[s] = 0;
    end
    event_log.delete();
    microflow_order.delete();
    if (!queues_kept) begin
      ll_sequence.delete();
      ll_ready.delete();
      ll_active.delete();
    end
    time_known = 1'b0;
    time_prescale = 900;
    foreach (pending[p]) begin
      pending[p].may_lose = 1'b1;
    end
  endfunction

  function automatic void model_init();
    model = new();
    for (int s = 0; s < SLICES; s++) begin
      model.slices[s].reservation_lag = RESERVATION_LAG;
      model.slices[s].issue_lag = SAFE_MARGIN;
      model.slices[s].pass_first_lag = PASS_FIRST_LAG;
      model.slices[s].pass_seen_lag = PASS_SEEN_LAG;
      model.slices[s].event_first_lag = EVENT_FIRST_LAG;
      model.slices[s].event_last_lag = EVENT_LAST_LAG;
      model.slices[s].tick_first_lag = TICK_FIRST_LAG;
      model.slices[s].tick_last_lag = TICK_LAST_LAG;
    end
    for (int f = 0; f < SERVICE_FLOWS; f++) begin
      flow_sequence[f] = 16'(f * 37);
      flow_withheld[f] = 1'b0;
      flow_wild[f] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_wild[s] = 1'b0;
    end
    model_core_reset();
  endfunction

  // Microflow registry
  function automatic int add_microflow(bit [10:0] flow, int set, int tag, int kind);
    int id;
    id = microflow_count;
    microflow_count++;
    mf_flow.push_back(flow);
    mf_digest.push_back(digest_for(flow, model.slices[flow[1:0]].salt, 8'(set), 14'(tag),
                                   9'($urandom)));
    mf_slice.push_back(int'(flow[1:0]));
    mf_set.push_back(set);
    mf_tag.push_back(tag);
    mf_kind.push_back(kind);
    mf_ll_percent.push_back(100);
    mf_length_low.push_back(64);
    mf_length_high.push_back(1500);
    mf_delay_low.push_back(0);
    mf_delay_high.push_back(0);
    if (kind == KIND_WILD) begin
      flow_wild[flow] = 1'b1;
      slice_wild[flow[1:0]] = 1'b1;
    end
    return id;
  endfunction

  function automatic void set_profile(int id, int ll_percent, int length_low, int length_high,
                                      int delay_low, int delay_high);
    mf_ll_percent[id] = ll_percent;
    mf_length_low[id] = length_low;
    mf_length_high[id] = length_high;
    mf_delay_low[id] = delay_low;
    mf_delay_high[id] = delay_high;
  endfunction

  // Recompute every microflow's set and tag after a salt change
  function automatic void rehash_microflows();
    int s;
    for (int id = 0; id < microflow_count; id++) begin
      s = mf_slice[id];
      mf_set[id] = int'(hash_set(mf_flow[id], mf_digest[id], model.slices[s].salt));
      mf_tag[id] = int'(hash_tag(mf_flow[id], mf_digest[id], model.slices[s].salt));
    end
  endfunction

  // Build a descriptor; a negative argument takes the microflow's profile
  function automatic stimulus_t make_descriptor(int id, int low_latency, int length, int delay);
    stimulus_t d;
    bit [10:0] flow;
    flow = mf_flow[id];
    d.microflow = id;
    d.reserved = 18'($urandom);
    d.fields.digest = mf_digest[id];
    d.fields.service_flow = flow;
    d.fields.buffer_pointer = next_pointer;
    next_pointer++;
    if (low_latency < 0) begin
      d.fields.low_latency = ($urandom_range(99) < mf_ll_percent[id]);
    end else begin
      d.fields.low_latency = low_latency[0];
    end
    if (length < 0) begin
      d.fields.length = 14'($urandom_range(mf_length_high[id], mf_length_low[id]));
    end else begin
      d.fields.length = 14'(length);
    end
    if (delay < 0) begin
      d.fields.queue_delay = 16'($urandom_range(mf_delay_high[id], mf_delay_low[id]));
    end else begin
      d.fields.queue_delay = 16'(delay);
    end
    d.fields.ll_sequence = flow_sequence[flow];
    if (d.fields.low_latency) begin
      flow_sequence[flow]++;
    end
    return d;
  endfunction

  function automatic entry_t entry_of(int s, int set, int way);
    return model.slices[s].flow_table[set][way];
  endfunction

  function automatic void record(stimulus_t d, expectation_t e);
    int pointer;
    pointer = int'(d.fields.buffer_pointer);
    if (pending.exists(pointer)) begin
      fail($sformatf("bench reused pointer %0d", pointer));
    end
    pending[pointer] = e;
    microflow_order[d.microflow].push_back(pointer);
    if (!e.held && !e.wild) begin
      slice_order[e.slice].push_back(pointer);
    end
    if (e.held) begin
      held_count++;
    end
    accepted_count++;
  endfunction

  // Verdict of a miss into a fresh set under one configuration word
  function automatic verdict_t fresh_verdict(descriptor_t d, config_t word);
    if (d.low_latency && word.enable) begin
      return make_verdict(d, 1'b0, CAUSE_PASSED);
    end
    return make_verdict(d, !d.low_latency, CAUSE_NOT_PROTECTED);
  endfunction

  function automatic void count_event(bit [10:0] flow, bit sanction, bit collision, longint at_cycle);
    model.counter_event(flow, sanction, collision);
    flow_counted[flow] = 1'b1;
    if (sanction) begin
      total_sanction[flow]++;
    end
    if (collision) begin
      total_collision[flow]++;
    end
    event_log[int'(flow)].push_back(at_cycle);
  endfunction

  // Process one accepted descriptor; the slice model decides in acceptance order, which is issue order
  function automatic void model_accept(stimulus_t d, longint at_cycle);
    expectation_t e;
    outcome_t outcome;
    dispatch_time_t dispatched;
    config_t word;
    int s;
    bit [10:0] f;
    bit [7:0] set;
    bit [13:0] tag;

    s = int'(d.fields.service_flow[1:0]);
    f = d.fields.service_flow;
    word = model.configuration[f];
    set = hash_set(f, d.fields.digest, model.slices[s].salt);
    tag = hash_tag(f, d.fields.digest, model.slices[s].salt);
    e.expected = '0;
    e.alternative = '0;
    e.has_alternative = 1'b0;
    e.wild = 1'b0;
    e.held = 1'b0;
    e.may_lose = 1'b0;
    e.slice = s;
    e.microflow = d.microflow;
    e.context_index = -1;
    e.accept_cycle = at_cycle;
    e.flow = f;
    set_last_accept[s][set] = at_cycle;

    // Take a wild microflow without prediction
    if (mf_kind[d.microflow] == KIND_WILD) begin
      if (d.fields.low_latency) begin
        model.slices[s].note_pass(d.fields.buffer_pointer, at_cycle, 1'b0, 1'b1);
      end
      e.wild = 1'b1;
      e.expected = make_verdict(d.fields, 1'b0, CAUSE_PASSED);
      record(d, e);
      return;
    end

    // Allow either word inside an announced write window; the set must be fresh
    if (cfg_pending[f]) begin
      if (!cfg_window[f]) begin
        fail($sformatf("bench sent flow %0d while its configuration write was pending", f));
      end
      for (int w = 0; w < WAYS; w++) begin
        if (model.slices[s].flow_table[set][w].valid || model.slices[s].fence_of(set, w) >= 0) begin
          fail($sformatf("bench used slice %0d set %0d in a write window, but it is not fresh", s, set));
        end
      end
      set_tainted[s][set] = 1'b1;
      if (d.fields.low_latency) begin
        model.slices[s].note_pass(d.fields.buffer_pointer, at_cycle, 1'b0, 1'b1);
      end
      e.expected = fresh_verdict(d.fields, word);
      e.alternative = fresh_verdict(d.fields, new_config[f]);
      e.has_alternative = 1'b1;
      record(d, e);
      return;
    end

    // Refuse a prediction that rests on an unknown time
    if (d.fields.low_latency && word.enable && word.aging_rate != 0) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!time_known || (model.slices[s].flow_table[set][w].valid && time_suspect[s][set][w])) begin
          fail($sformatf("bench cannot predict flow %0d: aging needs a time it does not know", f));
        end
      end
    end

    dispatched.stamp = time_at(at_cycle);
    dispatched.cycle = at_cycle;
    dispatched.ticks = model.slices[s].ticks;
    outcome = model.slices[s].process_descriptor(d.fields, word, dispatched, OBSERVE_NONE);
    collect_model_errors();
    slice_accepts[s].push_back(at_cycle);
    if (outcome.way >= 0 && !outcome.held) begin
      time_suspect[s][set][outcome.way] = !time_known;
    end
    if (outcome.event_valid) begin
      count_event(f, outcome.counter_event.sanction, outcome.counter_event.collision, at_cycle);
    end
    if (outcome.allocated) begin
      last_allocation[f] = at_cycle;
    end
    if (model.slices[s].held_total() > max_held[s]) begin
      max_held[s] = model.slices[s].held_total();
    end
    if (outcome.held) begin
      e.held = 1'b1;
      e.context_index = outcome.context_index;
      e.expected = make_verdict(d.fields, 1'b1, CAUSE_RELEASED);
    end else begin
      e.expected = outcome.verdict;
    end
    record(d, e);
  endfunction

  // A dequeue event drains this context for certain
  function automatic bit drains_context(int s, int c, bit [10:0] flow, bit [15:0] sequence_number);
    qps_fence_context context_state;
    context_state = model.slices[s].contexts[c];
    return context_state.busy && !context_state.drained && context_state.service_flow == flow &&
           at_or_after(sequence_number, context_state.recorded);
  endfunction

  function automatic void remove_from_microflow(int id, int pointer);
    foreach (microflow_order[id][i]) begin
      if (microflow_order[id][i] == pointer) begin
        microflow_order[id].delete(i);
        return;
      end
    end
  endfunction

  function automatic void remove_from_slice(int s, int pointer);
    foreach (slice_order[s][i]) begin
      if (slice_order[s][i] == pointer) begin
        slice_order[s].delete(i);
        return;
      end
    end
  endfunction

  // Open a set again once its drained fence has released everything
  function automatic void reopen_sets(int s);
    qps_fence_context context_state;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      context_state = model.slices[s].contexts[c];
      if (ctx_closing[s][c] && (!context_state.busy ||
                                (context_state.drained && context_state.held.size() == 0))) begin
        set_block[s][int'(context_state.set_index)]--;
        ctx_closing[s][c] = 1'b0;
      end
    end
  endfunction

  // Check one verdict taken at the queue-manager port
  function automatic void check_verdict(bit [63:0] v, longint at_cycle, output bit low_latency_entry);
    int pointer;
    expectation_t e;
    bit [2:0] outcome;
    bit matches_old;
    bit matches_new;
    int latency;

    low_latency_entry = 1'b0;
    pointer = int'(v[63:44]);
    if (!pending.exists(pointer)) begin
      fail($sformatf("verdict for a pointer that is unknown or already delivered: %s", word_text(v)));
      return;
    end
    e = pending[pointer];
    pending.delete(pointer);
    delivered_count++;
    outcome = v[2:0];
    low_latency_entry = !v[2];
    model.slices[e.slice].verdict_left(v[63:44]);

    // Accept a verdict that a reset may have cut off
    if (e.may_lose) begin
      if (v[63:3] != e.expected[63:3]) begin
        fail($sformatf("verdict fields changed across a reset: got %s, sent %s", word_text(v),
                       verdict_text(e.expected)));
      end
      remove_from_microflow(e.microflow, pointer);
      remove_from_slice(e.slice, pointer);
      return;
    end

    // Compare fields
    if (e.wild) begin
      if (v[63:3] != e.expected[63:3]) begin
        fail($sformatf("verdict fields wrong: got %s, sent %s", word_text(v),
                       verdict_text(e.expected)));
      end
      if (!(outcome inside {3'b000, 3'b001, 3'b101, 3'b110})) begin
        fail($sformatf("verdict with an impossible queue and cause: %s", word_text(v)));
      end
    end else if (e.has_alternative) begin
      matches_old = (v == e.expected);
      matches_new = (v == e.alternative);
      if (!matches_old && !matches_new) begin
        fail($sformatf("verdict in a write window matches neither word: got %s, old %s, new %s",
                       word_text(v), verdict_text(e.expected), verdict_text(e.alternative)));
      end else if (matches_new && !matches_old) begin
        cfg_new_seen[e.flow] = 1'b1;
      end else if (matches_old && !matches_new && cfg_new_seen[e.flow]) begin
        fail($sformatf("flow %0d saw the old configuration word after the new one: %s", e.flow,
                       word_text(v)));
      end
    end else if (v != e.expected) begin
      fail($sformatf("verdict mismatch: got %s, expected %s", word_text(v),
                     verdict_text(e.expected)));
    end

    // Check order within the microflow and the slice
    if (microflow_order[e.microflow].size() == 0 || microflow_order[e.microflow][0] != pointer) begin
      fail($sformatf("microflow %0d out of order at pointer %0d", e.microflow, pointer));
      remove_from_microflow(e.microflow, pointer);
    end else begin
      void'(microflow_order[e.microflow].pop_front());
    end
    if (!e.held && !e.wild) begin
      if (slice_order[e.slice].size() == 0 || slice_order[e.slice][0] != pointer) begin
        fail($sformatf("slice %0d verdicts out of order at pointer %0d", e.slice, pointer));
        remove_from_slice(e.slice, pointer);
      end else begin
        void'(slice_order[e.slice].pop_front());
      end
      latency = int'(at_cycle - e.accept_cycle);
      if (latency > largest_latency) begin
        largest_latency = latency;
      end
    end

    // A release must head a fence list that has drained
    if (e.held) begin
      model.slices[e.slice].take_release(verdict_t'(v));
      collect_model_errors();
      reopen_sets(e.slice);
    end
  endfunction

  // Descriptors that should have left by now, reported when asked
  function automatic int outstanding(bit report);
    int count;
    int shown;
    count = 0;
    shown = 0;
    foreach (pending[p]) begin
      if (!pending[p].may_lose) begin
        count++;
        if (report && shown < 5) begin
          fail($sformatf("pointer %0d never left (%s)", p, verdict_text(pending[p].expected)));
          shown++;
        end
      end
    end
    return count;
  endfunction

  function automatic void forget_lost();
    int lost[$];
    foreach (pending[p]) begin
      if (pending[p].may_lose) begin
        lost.push_back(p);
      end
    end
    foreach (lost[i]) begin
      pending.delete(lost[i]);
    end
  endfunction

  // Queue-manager side
  function automatic void ll_push(bit [10:0] flow, bit [15:0] sequence_number, longint ready);
    ll_sequence[int'(flow)].push_back(sequence_number);
    ll_ready[int'(flow)].push_back(ready);
    if (!ll_listed[flow]) begin
      ll_listed[flow] = 1'b1;
      ll_active.push_back(int'(flow));
    end
  endfunction

  function automatic int accepts_before(int s, longint at_cycle);
    int count;
    count = 0;
    foreach (slice_accepts[s][i]) begin
      if (slice_accepts[s][i] < at_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
