// Slice testbench

`timescale 1ns/1ps

module qps_slice_tb;

  import qps_model_pkg::*;

  // Slice ports
  logic         clk_core;
  logic         rst_core_n;
  logic         dispatch_valid;
  logic [109:0] dispatch_descriptor;
  logic [38:0]  dispatch_config;
  logic [15:0]  dispatch_stamp;
  logic         dispatch_credit;
  logic [15:0]  time_now;
  logic         verdict_valid;
  logic [63:0]  verdict_data;
  logic         verdict_credit;
  logic         event_valid;
  logic [10:0]  event_flow;
  logic         event_sanction;
  logic         event_collision;
  logic         dequeue_valid;
  logic [10:0]  dequeue_flow;
  logic [15:0]  dequeue_sequence;
  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  qps_slice dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .dispatch_valid      (dispatch_valid),
    .dispatch_descriptor (dispatch_descriptor),
    .dispatch_config     (dispatch_config),
    .dispatch_stamp      (dispatch_stamp),
    .dispatch_credit     (dispatch_credit),
    .time_now            (time_now),
    .verdict_valid       (verdict_valid),
    .verdict_data        (verdict_data),
    .verdict_credit      (verdict_credit),
    .event_valid         (event_valid),
    .event_flow          (event_flow),
    .event_sanction      (event_sanction),
    .event_collision     (event_collision),
    .dequeue_valid       (dequeue_valid),
    .dequeue_flow        (dequeue_flow),
    .dequeue_sequence    (dequeue_sequence),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Bench limits
  localparam int SLICE_CREDITS = 4;
  localparam int TOP_FIFO_DEPTH = 4;
  localparam int INITIALIZATION_WAIT = 2100;
  localparam int ACCESS_TIMEOUT = 3000;
  localparam int MODEL_LIMIT = 64;
  localparam int LATENCY_LIMIT = 10;
  localparam int ROTATION_SLOTS = 2;
  localparam int PLACES_BOUND = 40;
  localparam int READ_DELAY_LIMIT = 6;

  // A drained context with an empty list frees in the cycle after its last release, which the
  // bench sees a few cycles later, so the model takes it as free 16 cycles after that
  localparam int FREE_CYCLES = 16;
  localparam int SETTLE_CYCLES = 84;

  typedef struct {
    descriptor_t    descriptor;
    config_t        configuration;
    dispatch_time_t dispatched;
    longint         index;
    int             microflow;
  } record_t;

  typedef struct {
    bit [10:0] service_flow;
    bit [15:0] ll_sequence;
  } dequeue_t;

  typedef struct {
    bit [15:0] ll_sequence;
    longint    ready;
    int        microflow;
    bit [19:0] pointer;
  } queued_packet_t;

  typedef struct {
    longint    cycle;
    bit [19:0] pointer;
    int        microflow;
  } release_record_t;

  typedef struct {
    bit [10:0] service_flow;
    bit [31:0] digest;
  } microflow_t;

  typedef struct {
    bit        queue;
    bit [1:0]  cause;
    string     what;
  } outcome_check_t;

  // Run state
  string           test_name;
  string           then_name;
  real             period_ns;
  longint          cycle;
  longint          watchdog_cycles;
  bit              monitor_on;
  bit              in_reset;
  longint          reset_cycle;
  longint          last_activity;
  bit              verbose;
  int              failures;

  // Configuration and sequences per service flow
  config_t         configuration [SERVICE_FLOWS];
  bit [15:0]       sequence_counter [SERVICE_FLOWS];
  bit [31:0]       bench_salt;
  bit [19:0]       next_pointer;

  // Models, one per reading of the races seen so far
  qps_slice_model  models [$];
  bit              keep_history;

  // Dispatch
  descriptor_t     dispatch_queue [$];
  int              dispatch_credits;
  longint          dispatched;
  longint          credits_returned;
  longint          issue_cycle [longint];
  record_t         pending [$];
  record_t         by_pointer [bit [19:0]];
  verdict_t        seen_verdicts [bit [19:0]];
  outcome_check_t  expected_outcome [bit [19:0]];
  bit [19:0]       flow_order [int][$];

  // Verdict port, acting as the top's four-entry FIFO
  int              top_fifo;
  int              credit_owed;
  int              credit_percent;
  int              credit_interval;
  int              credit_phase;
  bit              credits_paused;
  longint          verdicts_seen;
  longint          releases_seen;
  release_record_t release_log [$];

  // Counter events
  longint          events_seen;
  longint          sanctions_seen;
  longint          collisions_seen;

  // Dequeue port and queue-manager emulation
  dequeue_t        dequeue_queue [$];
  longint          dequeues_sent;
  bit              queue_manager_on;
  int              queue_delay_min;
  int              queue_delay_max;
  queued_packet_t  ll_queue [int][$];
  int              queue_manager_next;

  // Time
  longint          time_absolute;
  longint          ticks;
  int              time_step;
  int              time_count;

  // Table reads running beside traffic
  bit              stop_reads;
  bit              reads_running;
  bit              stop_filling;
  bit              filling;
  int              reads_done;

  // Workload
  microflow_t      heavy_flows [$];
  microflow_t      light_flows [$];

  // Clock
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // Stop the run with a reason
  function automatic void fail_now(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $finish;
  endfunction

  // Record a failed expectation and go on, so that the rest of the run still reports
  function automatic void fail_check(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
  endfunction

  // Drop readings that contradict what was seen
  function automatic void prune_models();
    qps_slice_model survivors [$];
    string first_error;
    first_error = "";
    foreach (models[index]) begin
      if (models[index].error == "") begin
        survivors.push_back(models[index]);
      end else if (first_error == "") begin
        first_error = models[index].error;
      end
    end
    if (survivors.size() == 0) begin
      fail_now(first_error);
    end
    models = survivors;
  endfunction

  function automatic int microflow_key(bit [10:0] service_flow, bit [31:0] digest);
    return int'({hash_set(service_flow, digest, bench_salt), hash_tag(service_flow, digest, bench_salt)});
  endfunction

  // Resolve one dispatched descriptor in every reading
  function automatic void resolve(record_t record, observe_e observed, verdict_t seen);
    qps_slice_model additions [$];
    bit [19:0] pointer;
    pointer = record.descriptor.buffer_pointer;
    if (observed == OBSERVE_HELD && expected_outcome.exists(pointer)) begin
      outcome_check_t expected;
      expected = expected_outcome[pointer];
      if (expected.cause != CAUSE_RELEASED) begin
        fail_check($sformatf("%s: held behind a fence, expected queue %0d cause %0d", expected.what, expected.queue,
                             expected.cause));
      end
    end
    foreach (models[index]) begin
      outcome_t outcome;
      if (observed == OBSERVE_HELD
          && models[index].hold_is_ambiguous(record.descriptor, record.configuration, record.dispatched)) begin
        qps_slice_model other;
        other = models[index].clone();
        void'(other.process_descriptor(record.descriptor, record.configuration, record.dispatched, OBSERVE_HELD, 1'b1));
        additions.push_back(other);
        if (verbose) begin
          $display("%0d: pointer 0x%05h held with its context possibly free: %0d readings", cycle,
                   record.descriptor.buffer_pointer, models.size() + additions.size());
        end
      end
      outcome = models[index].process_descriptor(record.descriptor, record.configuration, record.dispatched, observed);
      if (observed == OBSERVE_SENT && !outcome.held && outcome.verdict != seen) begin
        string note;
        note = outcome.uncertain ? " (the sweep's timing leaves the score open)" : "";
        models[index].fail({"verdict differs", note, ": expected ", verdict_text(outcome.verdict), ", seen ",
                            verdict_text(seen)});
      end
    end
    foreach (additions[index]) begin
      models.push_back(additions[index]);
    end
    prune_models();
    if (models.size() > MODEL_LIMIT) begin
      fail_now($sformatf("more than %0d readings of fence races are open at once", MODEL_LIMIT));
    end
  endfunction

  // Judge a verdict
  function automatic void take_verdict(verdict_t seen);
    record_t record;
    bit [19:0] pointer;
    pointer = seen.buffer_pointer;

    // Check a verdict that a test gave by hand before the model judges it
    if (expected_outcome.exists(pointer)) begin
      outcome_check_t expected;
      expected = expected_outcome[pointer];
      if (seen.queue != expected.queue || seen.cause != expected.cause) begin
        fail_check($sformatf("%s: expected queue %0d cause %0d, seen %s", expected.what, expected.queue, expected.cause,
                             verdict_text(seen)));
      end
      expected_outcome.delete(pointer);
    end
    if (!by_pointer.exists(pointer)) begin
      fail_now($sformatf("verdict for pointer 0x%05h, which was never dispatched: %s", pointer, verdict_text(seen)));
    end
    if (seen_verdicts.exists(pointer)) begin
      fail_now($sformatf("second verdict for pointer 0x%05h: %s", pointer, verdict_text(seen)));
    end
    seen_verdicts[pointer] = seen;
    record = by_pointer[pointer];
    verdicts_seen++;

    // Keep order within the microflow
    if (flow_order[record.microflow][0] != pointer) begin
      fail_now($sformatf("pointer 0x%05h overtook pointer 0x%05h of the same microflow (set %0d tag 0x%04h)",
                         pointer, flow_order[record.microflow][0], record.microflow >> 15,
                         record.microflow & 32'h7FFF));
    end
    void'(flow_order[record.microflow].pop_front());

    if (seen.cause == CAUSE_RELEASED) begin
      release_record_t release_entry;
      releases_seen++;
      release_entry.cycle = cycle;
      release_entry.pointer = pointer;
      release_entry.microflow = record.microflow;
      release_log.push_back(release_entry);
      if (release_log.size() > 4096) begin
        void'(release_log.pop_front());
      end

      // A release must not pass a low-latency packet of its microflow that is still queued
      if (queue_manager_on && ll_queue.exists(int'(seen.service_flow))) begin
        foreach (ll_queue[int'(seen.service_flow)][position]) begin
          if (ll_queue[int'(seen.service_flow)][position].microflow == record.microflow) begin
            fail_now($sformatf("pointer 0x%05h was released while pointer 0x%05h of its microflow still waits in the low-latency queue",
                               pointer, ll_queue[int'(seen.service_flow)][position].pointer));
          end
        end
      end
      while (pending.size() > 0 && pending[0].index <= record.index) begin
        resolve(pending.pop_front(), OBSERVE_HELD, '0);
      end
      foreach (models[index]) begin
        models[index].take_release(seen);
      end
      prune_models();
    end else begin
      while (pending.size() > 0 && pending[0].index < record.index) begin
        resolve(pending.pop_front(), OBSERVE_HELD, '0);
      end
      if (pending.size() == 0 || pending[0].index != record.index) begin
        fail_now($sformatf("pointer 0x%05h was sent after later descriptors had already been sent: %s",
                           pointer, verdict_text(seen)));
      end
      resolve(pending.pop_front(), OBSERVE_SENT, seen);
    end

    // Hand low-latency packets to the queue-manager emulation
    if (queue_manager_on && seen.queue == 1'b0) begin
      queued_packet_t packet;
      int flow;
      flow = seen.service_flow;
      packet.ll_sequence = seen.ll_sequence;
      packet.microflow = record.microflow;
      packet.pointer = pointer;
      packet.ready = cycle + queue_delay_min + $urandom_range(queue_delay_max - queue_delay_min);
      if (ll_queue.exists(flow) && ll_queue[flow].size() > 0 && ll_queue[flow][$].ready > packet.ready) begin
        packet.ready = ll_queue[flow][$].ready;
      end
      ll_queue[flow].push_back(packet);
    end
  endfunction

  // A descriptor that left the input FIFO long ago and has no verdict is held
  function automatic void resolve_issued(int age);
    while (pending.size() > 0 && issue_cycle.exists(pending[0].index)
           && cycle - issue_cycle[pending[0].index] > age) begin
      resolve(pending.pop_front(), OBSERVE_HELD, '0);
    end
  endfunction

  // Next queue-manager dequeue, round robin over service flows
  function automatic bit next_dequeue(output dequeue_t event_out);
    for (int step = 0; step < SERVICE_FLOWS; step++) begin
      int flow;
      flow = (queue_manager_next + step) % SERVICE_FLOWS;
      if (ll_queue.exists(flow) && ll_queue[flow].size() > 0 && ll_queue[flow][0].ready <= cycle) begin
        event_out.service_flow = flow;
        event_out.ll_sequence = ll_queue[flow].pop_front().ll_sequence;
        queue_manager_next = flow + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int queue_manager_backlog();
    int count;
    count = 0;
    foreach (ll_queue[flow]) begin
      count += ll_queue[flow].size();
    end
    return count;
  endfunction

  // Sample outputs and drive inputs on every edge
  always @(posedge clk_core) begin
    cycle++;
    foreach (models[index]) begin
      models[index].unresolved_since = (pending.size() > 0) ? pending[0].dispatched.cycle : -1;
      models[index].set_cycle(cycle);
    end
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    end

    // Check quiet outputs in reset
    if (in_reset && cycle > reset_cycle + 6) begin
      if (verdict_valid || event_valid || dispatch_credit || access_done) begin
        fail_now($sformatf("output active in reset: verdict %0d event %0d credit %0d done %0d",
                           verdict_valid, event_valid, dispatch_credit, access_done));
      end
    end

    if (monitor_on) begin
      // Take dispatch credits
      if (dispatch_credit) begin
        issue_cycle[credits_returned] = cycle;
        credits_returned++;
        last_activity = cycle;
        dispatch_credits++;
        if (dispatch_credits > SLICE_CREDITS) begin
          fail_now("dispatch credit returned with no descriptor outstanding");
        end
      end

      // Take counter events
      if (event_valid) begin
        counter_event_t seen_event;
        seen_event.service_flow = event_flow;
        seen_event.sanction = event_sanction;
        seen_event.collision = event_collision;
        events_seen++;
        if (verbose) begin
          $display("%0d: event flow %0d sanction %0d collision %0d", cycle, event_flow, event_sanction, event_collision);
        end
        sanctions_seen += event_sanction;
        collisions_seen += event_collision;
        last_activity = cycle;
        foreach (models[index]) begin
          models[index].observe_event(seen_event);
        end
        prune_models();
      end

      // Take verdicts into the emulated top FIFO
      if (verdict_valid) begin
        top_fifo++;
        if (top_fifo > TOP_FIFO_DEPTH) begin
          fail_now("verdict sent with no verdict credit: the top's four-entry FIFO would overflow");
        end
        last_activity = cycle;
        if (verbose) begin
          $display("%0d: verdict %s", cycle, verdict_text(verdict_t'(verdict_data)));
        end
        take_verdict(verdict_t'(verdict_data));
        credit_owed++;
      end
    end

    // Advance time
    if (time_step > 0) begin
      time_count++;
      if (time_count >= time_step) begin
        time_count = 0;
        advance_time_now();
      end
    end

    // Return verdict credits, at random or at a fixed interval
    if (credits_paused) begin
      verdict_credit <= 1'b0;
    end else if (credit_interval > 0) begin
      if (credit_owed > 0 && cycle % credit_interval == credit_phase) begin
        verdict_credit <= 1'b1;
        credit_owed--;
        top_fifo--;
      end else begin
        verdict_credit <= 1'b0;
      end
    end else if (credit_owed > 0 && $urandom_range(99) < credit_percent) begin
      verdict_credit <= 1'b1;
      credit_owed--;
      top_fifo--;
    end else begin
      verdict_credit <= 1'b0;
    end

    // Dispatch
    if (monitor_on && dispatch_queue.size() > 0 && dispatch_credits > 0) begin
      record_t record;
      record.descriptor = dispatch_queue.pop_front();
      record.configuration = configuration[record.descriptor.service_flow];
      record.dispatched.stamp = time_absolute;
      record.dispatched.cycle = cycle;
      record.dispatched.ticks = ticks;
      record.index = dispatched;
      record.microflow = microflow_key(record.descriptor.service_flow, record.descriptor.digest);
      if (verbose) begin
        $display("%0d: dispatch pointer 0x%05h flow %0d set %0d tag 0x%04h length %0d delay %0d flag %0d sequence %0d stamp %0d",
                 cycle, record.descriptor.buffer_pointer, record.descriptor.service_flow,
                 record.microflow >> 15, record.microflow & 32'h7FFF, record.descriptor.length,
                 record.descriptor.queue_delay, record.descriptor.low_latency, record.descriptor.ll_sequence,
                 time_absolute);
      end
      dispatched++;
      dispatch_credits--;
      last_activity = cycle;
      pending.push_back(record);
      by_pointer[record.descriptor.buffer_pointer] = record;
      flow_order[record.microflow].push_back(record.descriptor.buffer_pointer);
      dispatch_valid <= 1'b1;
      dispatch_descriptor <= record.descriptor;
      dispatch_config <= record.configuration;
      dispatch_stamp <= time_absolute[15:0];
    end else begin
      dispatch_valid <= 1'b0;
      dispatch_descriptor <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // Dequeue events
    begin
      dequeue_t event_out;
      bit send;
      send = 0;
      if (monitor_on && dequeue_queue.size() > 0) begin
        event_out = dequeue_queue.pop_front();
        send = 1;
      end else if (monitor_on && queue_manager_on) begin
        send = next_dequeue(event_out);
      end
      if (send) begin
        dequeue_valid <= 1'b1;
        dequeue_flow <= event_out.service_flow;
        dequeue_sequence <= event_out.ll_sequence;
        dequeues_sent++;
        last_activity = cycle;
        foreach (models[index]) begin
          models[index].dequeue(event_out.service_flow, event_out.ll_sequence);
        end
      end else begin
        dequeue_valid <= 1'b0;
        dequeue_flow <= 11'($urandom());
        dequeue_sequence <= 16'($urandom());
      end
    end
  end

  // Time
  function automatic void advance_time_now();
    time_absolute++;
    ticks++;
    time_now <= time_absolute[15:0];
    foreach (models[index]) begin
      models[index].time_tick();
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Move time without ticks, allowed only while no context is busy
  task automatic jump_time(longint value);
    wait_quiet(SETTLE_CYCLES);
    foreach (models[index]) begin
      models[index].settle();
    end
    if (models[0].busy_contexts() != 0) begin
      fail_now("bench error: time jump while a fence context is busy");
    end
    time_absolute = value;
    time_now = value[15:0];
    foreach (models[index]) begin
      models[index].time_now = value;
    end
    wait_cycles(4);
  endtask

  // Step time by one unit now
  task automatic tick_time();
    @(negedge clk_core);
    time_absolute++;
    ticks++;
    last_activity = cycle;
    time_now = time_absolute[15:0];
    foreach (models[index]) begin
      models[index].time_tick();
    end
  endtask

  // End the first epoch of the in-flight count at the next time unit, with nothing in flight, so
  // that the count can drain contexts from then on
  task automatic end_first_epoch(int limit = 10000);
    if (time_step != 0) begin
      fail_now("bench error: the first epoch is ended early while time runs on its own");
    end
    write_register(SLICE_HOLD_LIMIT, 32'd1);
    tick_time();
    wait_cycles(8);
    write_register(SLICE_HOLD_LIMIT, 32'(limit));
  endtask

  // Reset the slice and the bench's view of it
  task automatic reset_slice(int cycles_low = 8);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    in_reset = 1;
    reset_cycle = cycle;
    monitor_on = 0;
    dispatch_valid = 1'b0;
    dequeue_valid = 1'b0;
    access_valid = 1'b0;
    verdict_credit = 1'b0;
    wait_cycles(cycles_low);
    dispatch_queue.delete();
    dequeue_queue.delete();
    pending.delete();
    by_pointer.delete();
    seen_verdicts.delete();
    expected_outcome.delete();
    flow_order.delete();
    ll_queue.delete();
    dispatch_credits = SLICE_CREDITS;
    dispatched = 0;
    credits_returned = 0;
    issue_cycle.delete();
    verdicts_seen = 0;
    releases_seen = 0;
    release_log.delete();
    events_seen = 0;
    sanctions_seen = 0;
    collisions_seen = 0;
    dequeues_sent = 0;
    top_fifo = 0;
    credit_owed = 0;
    credits_paused = 0;
    credit_interval = 0;
    bench_salt = SALT_RESET;
    models.delete();
    begin
      qps_slice_model model;
      model = new(FENCE_CONTEXTS);
      model.keep_history = keep_history;
      model.release_order_check = 1;
      model.limbo_cycles = FREE_CYCLES;
      model.time_now = time_absolute;
      model.ticks = ticks;
      model.set_cycle(cycle);
      models.push_back(model);
    end
    rst_core_n = 1'b1;
    in_reset = 0;
    monitor_on = 1;
    wait_cycles(INITIALIZATION_WAIT);
    last_activity = cycle;
  endtask

  // Descriptors
  function automatic descriptor_t make_descriptor(bit [10:0] service_flow, bit [31:0] digest, int length,
                                                  int queue_delay, bit low_latency);
    descriptor_t descriptor;
    if (low_latency) begin
      sequence_counter[service_flow]++;
    end
    descriptor.digest = digest;
    descriptor.ll_sequence = sequence_counter[service_flow];
    descriptor.queue_delay = 16'(queue_delay);
    descriptor.buffer_pointer = next_pointer;
    descriptor.length = 14'(length);
    descriptor.service_flow = service_flow;
    descriptor.low_latency = low_latency;
    next_pointer++;
    return descriptor;
  endfunction

  task automatic send(descriptor_t descriptor);
    dispatch_queue.push_back(descriptor);
  endtask

  function automatic bit [10:0] slice_flow(int number);
    return {number[8:0], 2'b01};
  endfunction

  task automatic configure(bit [10:0] service_flow, bit enable, int threshold, int aging_rate, int critical);
    configuration[service_flow].enable = enable;
    configuration[service_flow].latency_threshold = 10'(threshold);
    configuration[service_flow].aging_rate = 12'(aging_rate);
    configuration[service_flow].critical_score = 16'(critical);
  endtask

  // Wait until the slice has nothing left to say
  task automatic wait_quiet(int quiet = 60, int limit = 40000);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk_core);
      if (dispatch_queue.size() == 0 && dispatch_credits == SLICE_CREDITS && credit_owed == 0
          && dequeue_queue.size() == 0 && cycle - last_activity >= quiet) begin
        break;
      end
      if (cycle - start > limit) begin
        fail_now($sformatf("slice did not go quiet within %0d cycles: %0d queued, %0d credits, %0d pending",
                           limit, dispatch_queue.size(), dispatch_credits, pending.size()));
      end
    end
    resolve_issued(quiet / 2);
  endtask

  // Wait for a verdict of one descriptor
  task automatic wait_verdict(descriptor_t descriptor, int limit = 2000);
    repeat (limit) begin
      if (seen_verdicts.exists(descriptor.buffer_pointer)) begin
        return;
      end
      @(negedge clk_core);
    end
    fail_now($sformatf("no verdict for pointer 0x%05h within %0d cycles", descriptor.buffer_pointer, limit));
  endtask

  // Check a verdict by hand, apart from the model
  task automatic expect_verdict(descriptor_t descriptor, bit queue, bit [1:0] cause, string what);
    verdict_t seen;
    wait_verdict(descriptor);
    seen = seen_verdicts[descriptor.buffer_pointer];
    if (seen.queue != queue || seen.cause != cause) begin
      fail_check($sformatf("%s: expected queue %0d cause %0d, seen %s", what, queue, cause, verdict_text(seen)));
    end
  endtask

  task automatic expect_no_verdict(descriptor_t descriptor, string what);
    if (seen_verdicts.exists(descriptor.buffer_pointer)) begin
      fail_check($sformatf("%s: pointer 0x%05h should be held, seen %s", what, descriptor.buffer_pointer,
                         verdict_text(seen_verdicts[descriptor.buffer_pointer])));
    end
  endtask

  // Pulse one register access and wait for done
  task automatic register_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                                 output longint first, output longint last);
    int waited;
    @(negedge clk_core);
    access_valid = 1'b1;
    access_write = write;
    access_address = address;
    access_write_data = data;
    first = models[0].descriptors_done;
    @(negedge clk_core);
    access_valid = 1'b0;
    access_write = 1'b0;
    access_address = $urandom();
    access_write_data = $urandom();
    waited = 0;
    while (!access_done) begin
      @(negedge clk_core);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail_now($sformatf("register access to 0x%03h got no done within %0d cycles", address, ACCESS_TIMEOUT));
      end
    end
    read_data = access_read_data;
    last = dispatched;
    if (write) begin
      foreach (models[index]) begin
        models[index].register_write(address, data);
      end
      if (address == SLICE_SALT) begin
        bench_salt = data;
      end
    end
    @(negedge clk_core);
    if (access_done) begin
      fail_now("access_done held longer than one cycle");
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    longint first;
    longint last;
    register_access(1'b1, address, data, read_data, first, last);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    longint first;
    longint last;
    register_access(1'b0, address, 32'd0, data, first, last);
  endtask

  // Read a register at quiescence and judge it with the model
  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    if (address == SLICE_STATUS) begin
      wait_quiet(SETTLE_CYCLES);
      foreach (models[index]) begin
        models[index].settle();
      end
    end
    read_register(address, data);
    foreach (models[index]) begin
      models[index].check_register(address, data);
    end
    prune_models();
  endtask

  task automatic check_entry(int way, int set_index);
    check_register(12'({way[1:0], set_index[7:0], 1'b0}));
    check_register(12'({way[1:0], set_index[7:0], 1'b1}));
  endtask

  // Read an entry and compare it with fields given by hand
  task automatic expect_entry(int way, int set_index, entry_t expected, string what);
    bit [31:0] low;
    bit [31:0] high;
    entry_t seen;
    read_register(12'({way[1:0], set_index[7:0], 1'b0}), low);
    read_register(12'({way[1:0], set_index[7:0], 1'b1}), high);
    seen = entry_t'({high, low});
    if (seen != expected) begin
      fail_check($sformatf("%s: way %0d set %0d holds %s, expected %s", what, way, set_index, entry_text(seen),
                         entry_text(expected)));
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail_check($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic send_dequeue(bit [10:0] service_flow, bit [15:0] ll_sequence);
    dequeue_t event_out;
    event_out.service_flow = service_flow;
    event_out.ll_sequence = ll_sequence;
    dequeue_queue.push_back(event_out);
    while (dequeue_queue.size() > 0) begin
      @(negedge clk_core);
    end
  endtask

  // Queue a dequeue event for the next edge and go on
  function automatic void post_dequeue(bit [10:0] service_flow, bit [15:0] ll_sequence);
    dequeue_t event_out;
    event_out.service_flow = service_flow;
    event_out.ll_sequence = ll_sequence;
    dequeue_queue.push_back(event_out);
  endfunction

  // Check that nothing was released for a while
  task automatic expect_no_release(int cycles_to_wait, string what);
    longint earlier;
    earlier = releases_seen;
    wait_cycles(cycles_to_wait);
    if (releases_seen != earlier) begin
      fail_check($sformatf("%s: %0d descriptors released early", what, releases_seen - earlier));
    end
  endtask

  // Drain every fence by its timer, then check that every descriptor left exactly once
  task automatic finish_run();
    bit [31:0] data;
    $display("%s: draining and checking conservation", test_name);
    time_step = 0;
    queue_manager_on = 1;
    wait_quiet();
    while (queue_manager_backlog() > 0) begin
      wait_cycles(50);
    end
    wait_quiet();
    if (models[0].held_total() > 0 || pending.size() > 0) begin
      write_register(SLICE_HOLD_LIMIT, 32'd0);
      tick_time();
      wait_quiet(SETTLE_CYCLES);
    end
    queue_manager_on = 0;
    wait_quiet(SETTLE_CYCLES);
    foreach (models[index]) begin
      models[index].settle();
    end

    // Every descriptor has exactly one verdict
    if (pending.size() != 0) begin
      fail_now($sformatf("%0d descriptors never got a verdict, first pointer 0x%05h", pending.size(),
                         pending[0].descriptor.buffer_pointer));
    end
    if (seen_verdicts.size() != by_pointer.size() || verdicts_seen != dispatched) begin
      fail_now($sformatf("%0d descriptors dispatched, %0d verdicts", dispatched, verdicts_seen));
    end
    foreach (models[index]) begin
      if (models[index].held_total() != 0) begin
        models[index].fail($sformatf("%0d descriptors still held", models[index].held_total()));
      end
      models[index].check_idle();
    end
    prune_models();

    // Buffer and contexts are free again
    read_register(SLICE_STATUS, data);
    if (data[23:16] != 8'd128 || data[12:8] != 5'd0) begin
      fail_check($sformatf("STATUS after draining shows %0d free entries and %0d busy contexts", data[23:16], data[12:8]));
    end
    foreach (models[index]) begin
      models[index].check_register(SLICE_STATUS, data);
    end
    prune_models();
    check_register(SLICE_UNFENCED_SANCTIONS);
    check_register(SLICE_TIMER_DRAINS);
    check_register(SLICE_STALE_REDIRECTS);
    if (dispatch_credits != SLICE_CREDITS || top_fifo != 0) begin
      fail_now($sformatf("credits not back: %0d dispatch credits, %0d verdicts in the top FIFO", dispatch_credits, top_fifo));
    end
    $display("%s: %0d descriptors, %0d verdicts, %0d released, %0d counter events (%0d sanctions, %0d collisions), %0d dequeue events, %0d readings left",
             test_name, dispatched, verdicts_seen, releases_seen, events_seen, sanctions_seen, collisions_seen,
             dequeues_sent, models.size());
  endtask

  // Saturating workload of scored and unscored traffic over many microflows
  function automatic descriptor_t workload_descriptor();
    microflow_t flow;
    bit heavy;
    int length;
    int queue_delay;
    heavy = $urandom_range(99) < 20;
    if (heavy) begin
      flow = heavy_flows[$urandom_range(heavy_flows.size() - 1)];
      length = 400 + $urandom_range(1100);
      queue_delay = 300 + $urandom_range(2700);
    end else begin
      flow = light_flows[$urandom_range(light_flows.size() - 1)];
      length = 64 + $urandom_range(1436);
      queue_delay = $urandom_range(1200);
    end
    return make_descriptor(flow.service_flow, flow.digest, length, queue_delay, $urandom_range(99) < 85);
  endfunction

  task automatic test_workload();
    int traffic_cycles;
    longint window_start;
    longint window_dispatched;
    longint window_cycles;
    real figure;
    traffic_cycles = 24000;

    // Configure 32 service flows, 24 protected
    for (int number = 0; number < 32; number++) begin
      int rates [8] = '{0, 1, 2, 3, 5, 8, 13, 20};
      configure(slice_flow(number), number < 24, 150 + 20 * (number % 20), rates[number % 8], 12000 + 1000 * (number % 16));
    end
    for (int number = 0; number < 24; number++) begin
      microflow_t flow;
      flow.service_flow = slice_flow(number);
      flow.digest = $urandom();
      heavy_flows.push_back(flow);
    end
    for (int number = 0; number < 1400; number++) begin
      microflow_t flow;
      flow.service_flow = slice_flow($urandom_range(31));
      flow.digest = $urandom();
      light_flows.push_back(flow);
    end
    write_register(SLICE_HOLD_LIMIT, 32'd40);
    queue_manager_on = 1;
    queue_delay_min = 16;
    queue_delay_max = 160;
    time_step = 64;

    // Saturate
    $display("workload: %0d cycles of traffic over %0d microflows", traffic_cycles, heavy_flows.size() + light_flows.size());
    window_start = 0;
    window_dispatched = 0;
    for (int step = 0; step < traffic_cycles; step++) begin
      while (dispatch_queue.size() < 8) begin
        send(workload_descriptor());
      end
      @(negedge clk_core);
      if (step == 1000) begin
        window_start = cycle;
        window_dispatched = dispatched;
      end
      if (step % 4000 == 3999) begin
        $display("workload: cycle %0d, %0d dispatched, %0d verdicts, %0d released, %0d sanctions, %0d collisions, %0d held, %0d readings",
                 cycle, dispatched, verdicts_seen, releases_seen, sanctions_seen, collisions_seen,
                 models[0].held_total(), models.size());
      end
    end
    window_cycles = cycle - window_start;
    figure = 1000.0 * real'(dispatched - window_dispatched) / real'(window_cycles);
    dispatch_queue.delete();
    $display("FIGURE slice_descriptors_per_kcycle %0.1f", figure);
    if (sanctions_seen == 0 || collisions_seen == 0 || releases_seen == 0) begin
      fail_now($sformatf("workload did not reach the fence: %0d sanctions, %0d collisions, %0d released",
                         sanctions_seen, collisions_seen, releases_seen));
    end
    finish_run();
  endtask

  // Eviction on decayed score and collision counting (R4)
  task automatic test_table();
    bit [10:0] flow;
    bit [7:0] set_index;
    bit [31:0] digests [10];
    descriptor_t first;
    descriptor_t descriptor;
    descriptor_t fenced [4];
    entry_t expected;
    longint earlier;
    flow = slice_flow(3);
    set_index = 8'h5A;
    configure(flow, 1'b1, 10, 2, 1000);
    for (int number = 0; number < 10; number++) begin
      digests[number] = digest_for(flow, bench_salt, set_index, 14'(16'h1111 * (number + 1)), 9'(number * 37));
    end

    // Fill the set with one dead and three live entries
    $display("table: filling set %0d with one dead and three live entries", set_index);
    jump_time(0);
    first = make_descriptor(flow, digests[0], 1000, 61440, 1'b1);
    send(first);
    expect_verdict(first, 1'b0, CAUSE_PASSED, "first packet of a microflow, far above the critical score");
    expected = '{valid: 1'b1, tag: hash_tag(flow, digests[0], bench_salt), mark: 1'b0, score: 16'd60000, last_update: 16'd0,
                 ll_sequence: first.ll_sequence};
    expect_entry(0, set_index, expected, "miss allocates the lowest invalid way with score = charge");
    jump_time(29900);
    send(make_descriptor(flow, digests[1], 900, 1024, 1'b1));
    jump_time(29950);
    send(make_descriptor(flow, digests[2], 1000, 5120, 1'b1));
    jump_time(29990);
    send(make_descriptor(flow, digests[3], 1200, 1024, 1'b1));
    wait_quiet();
    if (collisions_seen != 0 || sanctions_seen != 0) begin
      fail_check("filling invalid ways raised counter events");
    end

    // Evict the dead entry, not the least stored score
    jump_time(30000);
    descriptor = make_descriptor(flow, digests[4], 100, 1024, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "miss at time 30000");
    wait_quiet();
    expected = '{valid: 1'b1, tag: hash_tag(flow, digests[4], bench_salt), mark: 1'b0, score: 16'd100, last_update: 16'd30000,
                 ll_sequence: descriptor.ll_sequence};
    expect_entry(0, set_index, expected, "R4: way 0 (stored 60000, decayed 0) is the victim");
    if (collisions_seen != 0) begin
      fail_check("R4: evicting an entry whose decayed score is 0 counted a collision");
    end
    for (int way = 1; way < 4; way++) begin
      check_entry(way, set_index);
    end
    $display("table: R4 case evicted way 0 with no collision");

    // Count a collision on a live victim
    descriptor = make_descriptor(flow, digests[5], 700, 1024, 1'b1);
    send(descriptor);
    wait_quiet();
    if (collisions_seen != 1) begin
      fail_check($sformatf("miss whose victim has decayed score 100 counted %0d collisions", collisions_seen));
    end
    check_entry(0, set_index);

    // Break a tie to the lowest way
    descriptor = make_descriptor(flow, digests[6], 3000, 1024, 1'b1);
    send(descriptor);
    wait_quiet();
    expected = '{valid: 1'b1, tag: hash_tag(flow, digests[6], bench_salt), mark: 1'b0, score: 16'd3000, last_update: 16'd30000,
                 ll_sequence: descriptor.ll_sequence};
    expect_entry(0, set_index, expected, "tie of decayed scores goes to the lowest way");
    if (collisions_seen != 2) begin
      fail_check("tie eviction did not count a collision");
    end

    // Skip fenced way 1 (least decayed) as victim
    fenced[1] = make_descriptor(flow, digests[1], 400, 1024, 1'b1);
    send(fenced[1]);
    wait_quiet();
    expect_no_verdict(fenced[1], "sanctioned hit with a free context");
    if (sanctions_seen != 1) begin
      fail_check("sanction raised no counter event");
    end
    descriptor = make_descriptor(flow, digests[7], 100, 1024, 1'b1);
    send(descriptor);
    wait_quiet();
    for (int way = 0; way < 4; way++) begin
      check_entry(way, set_index);
    end
    expected = '{valid: 1'b1, tag: hash_tag(flow, digests[7], bench_salt), mark: 1'b0, score: 16'd100, last_update: 16'd30000,
                 ll_sequence: descriptor.ll_sequence};
    expect_entry(3, set_index, expected, "fenced way 1 (least decayed) is skipped, way 3 is the victim");

    // Fence the other three ways, then a miss finds every way fenced
    fenced[0] = make_descriptor(flow, digests[6], 1000, 1024, 1'b1);
    fenced[2] = make_descriptor(flow, digests[2], 1000, 1024, 1'b1);
    fenced[3] = make_descriptor(flow, digests[7], 1000, 1024, 1'b1);
    send(fenced[0]);
    send(fenced[2]);
    send(fenced[3]);
    wait_quiet();
    check_register(SLICE_STATUS);
    earlier = collisions_seen;
    descriptor = make_descriptor(flow, digests[8], 1000, 1024, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "miss with every way fenced passes untracked");
    wait_quiet();
    if (collisions_seen != earlier + 1) begin
      fail_check("miss with every way fenced did not count a collision");
    end
    for (int way = 0; way < 4; way++) begin
      check_entry(way, set_index);
    end

    // Drain all four with one dequeue event of the service flow
    send_dequeue(flow, sequence_counter[flow]);
    wait_quiet();
    for (int way = 0; way < 4; way++) begin
      expect_verdict(fenced[way], 1'b1, CAUSE_RELEASED, "release after the dequeue event");
    end
    $display("table: fenced-way rules hold, %0d collisions", collisions_seen);

    // Compare high scores, with the least one placed after a way whose score has bits 14 and 15 set
    $display("table: victim among high scores");
    configure(slice_flow(7), 1'b1, 1000, 0, 65535);
    for (int trap = 0; trap < 8; trap++) begin
      int scores [4];
      bit [7:0] high_set;
      high_set = 8'(200 + trap);
      for (int way = 0; way < 4; way++) begin
        scores[way] = (trap < 4) ? 30000 - 1000 * way : 60000 - 1000 * way;
      end
      scores[trap % 4] = (trap < 4) ? 20000 : 50000;
      scores[(trap + 1) % 4] = (trap < 4) ? 10000 : 40000;
      for (int way = 0; way < 4; way++) begin
        send(make_descriptor(slice_flow(7), digest_for(slice_flow(7), bench_salt, high_set, 14'(way + 1), 9'd0),
                             1000, scores[way] * 1024 / 1000, 1'b1));
      end
      send(make_descriptor(slice_flow(7), digest_for(slice_flow(7), bench_salt, high_set, 14'(9), 9'd0), 64, 1024, 1'b1));
      wait_quiet();
      for (int way = 0; way < 4; way++) begin
        check_entry(way, high_set);
      end
    end

    // Count a collision for a victim score of every single bit
    earlier = collisions_seen;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      bit [7:0] bit_set;
      bit_set = 8'(100 + bit_index);
      send(make_descriptor(slice_flow(7), digest_for(slice_flow(7), bench_salt, bit_set, 14'd1, 9'd0), 1024,
                           1 << bit_index, 1'b1));
      for (int way = 1; way < 4; way++) begin
        send(make_descriptor(slice_flow(7), digest_for(slice_flow(7), bench_salt, bit_set, 14'(way + 1), 9'd0),
                             16383, 8000, 1'b1));
      end
      send(make_descriptor(slice_flow(7), digest_for(slice_flow(7), bench_salt, bit_set, 14'd9, 9'd0), 64, 1024, 1'b1));
    end
    wait_quiet();
    if (collisions_seen != earlier + 16) begin
      fail_check($sformatf("victims with single-bit scores counted %0d collisions of 16", collisions_seen - earlier));
    end

    // Random sets checked against the model
    $display("table: random victim episodes");
    for (int episode = 0; episode < 24; episode++) begin
      bit [7:0] random_set;
      bit [10:0] random_flow;
      random_set = 8'(16 + episode % 4);
      random_flow = slice_flow(4 + episode % 3);
      configure(random_flow, 1'b1, 1000, $urandom_range(6), 65535);
      jump_time(time_absolute + 1 + $urandom_range(400));
      for (int packet = 0; packet < 6; packet++) begin
        bit [31:0] digest;
        int length;
        digest = digest_for(random_flow, bench_salt, random_set, 14'($urandom_range(7)), 9'($urandom_range(3)));
        length = $urandom_range(1) ? 64 + $urandom_range(1400) : 1024 + $urandom_range(15359);
        send(make_descriptor(random_flow, digest, length, $urandom_range(4095), 1'b1));
      end
      wait_quiet();
      for (int way = 0; way < 4; way++) begin
        check_entry(way, random_set);
      end
    end
    finish_run();
  endtask

  // Same-flow loop, where a descriptor two cycles behind sees the update
  task automatic test_loop();
    bit [10:0] flow;
    bit [10:0] filler_flow;
    bit [7:0] set_index;
    bit [31:0] digests [8];
    descriptor_t descriptor;
    longint start;
    int latency;
    int worst;
    flow = slice_flow(5);
    filler_flow = slice_flow(6);
    set_index = 8'hC3;
    configure(flow, 1'b1, 100, 5, 30000);
    configure(filler_flow, 1'b0, 0, 0, 0);
    for (int number = 0; number < 8; number++) begin
      digests[number] = digest_for(flow, bench_salt, set_index, 14'(16'h0A0A + 16'h0101 * number), 9'(number));
    end

    // Measure latency on an idle slice
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      wait_quiet();
      wait_cycles(trial % 2);
      start = cycle + 1;
      descriptor = make_descriptor(filler_flow, $urandom(), 100, 10, 1'b1);
      send(descriptor);
      wait_verdict(descriptor);
      latency = int'(last_activity - 1 - start);
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE slice_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail_check($sformatf("unfenced latency %0d cycles exceeds the slice's %0d", worst, LATENCY_LIMIT));
    end

    // Four microflows, one per way, time moving every cycle
    time_step = 1;
    for (int number = 0; number < 4; number++) begin
      send(make_descriptor(flow, digests[number], 200, 1024, 1'b1));
    end
    wait_quiet();

    // Back-to-back patterns behind fillers, so the input FIFO stays full
    $display("loop: back-to-back patterns over four ways");
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int filler = 0; filler < 4; filler++) begin
        send(make_descriptor(filler_flow, $urandom(), 100, 10, 1'b0));
      end
      for (int packet = 0; packet < 16; packet++) begin
        int way;
        case (pattern)
          0: way = 0;
          1: way = packet % 2;
          2: way = 1 + packet % 3;
          3: way = (packet / 2) % 4;
          4: way = 3 - packet % 4;
          default: way = $urandom_range(3);
        endcase
        send(make_descriptor(flow, digests[way], 2000, (pattern < 4) ? 1024 : 90, 1'b1));
      end
      wait_quiet();
      for (int way = 0; way < 4; way++) begin
        check_entry(way, set_index);
      end
      $display("loop: pattern %0d done, %0d sanctions so far", pattern, sanctions_seen);
      time_step = 0;
      write_register(SLICE_HOLD_LIMIT, 32'd0);
      tick_time();
      wait_quiet(SETTLE_CYCLES);
      write_register(SLICE_HOLD_LIMIT, 32'd10000);
      time_step = 1;
    end

    // Hit the way allocated two cycles before
    $display("loop: allocation forwarding");
    for (int filler = 0; filler < 4; filler++) begin
      send(make_descriptor(filler_flow, $urandom(), 100, 10, 1'b0));
    end
    send(make_descriptor(flow, digests[4], 500, 1024, 1'b1));
    send(make_descriptor(flow, digests[4], 500, 1024, 1'b1));
    send(make_descriptor(flow, digests[5], 500, 1024, 1'b1));
    send(make_descriptor(flow, digests[5], 500, 1024, 1'b1));
    send(make_descriptor(flow, digests[4], 500, 1024, 1'b1));
    wait_quiet();
    for (int way = 0; way < 4; way++) begin
      check_entry(way, set_index);
    end

    // Forward a new fence to the next operation
    $display("loop: fence forwarding");
    time_step = 0;
    configure(flow, 1'b1, 100, 0, 40000);
    for (int number = 0; number < 6; number++) begin
      digests[number] = digest_for(flow, bench_salt, 8'hC4, 14'(16'h2000 + number), 9'(number + 100));
    end
    send(make_descriptor(flow, digests[0], 10125, 4096, 1'b1));
    for (int number = 1; number < 4; number++) begin
      send(make_descriptor(flow, digests[number], 16383, 8000, 1'b1));
    end
    wait_quiet();
    for (int way = 0; way < 4; way++) begin
      check_entry(way, 8'hC4);
    end
    for (int filler = 0; filler < 4; filler++) begin
      send(make_descriptor(filler_flow, $urandom(), 100, 10, 1'b0));
    end
    descriptor = make_descriptor(flow, digests[0], 100, 200, 1'b1);
    send(descriptor);
    send(make_descriptor(flow, digests[4], 100, 50, 1'b1));
    send(make_descriptor(flow, digests[0], 100, 50, 1'b1));
    send(make_descriptor(flow, digests[4], 100, 50, 1'b1));
    send(make_descriptor(flow, digests[5], 100, 50, 1'b1));
    wait_quiet();
    expect_no_verdict(descriptor, "sanction with a free context");
    for (int way = 0; way < 4; way++) begin
      check_entry(way, 8'hC4);
    end
    finish_run();
  endtask

  // Fence drain, in-order release, R1, stale sequence, sequence rules and R7
  task automatic test_fence();
    bit [10:0] flow;
    bit [31:0] digest;
    descriptor_t held [$];
    descriptor_t descriptor;
    bit [15:0] recorded;
    bit [7:0] set_index;
    int way;
    entry_t expected;
    int held_after_drain;
    int sent_after_drain;
    flow = slice_flow(7);
    configure(flow, 1'b1, 100, 1, 5000);
    digest = 32'h1234_5678;
    set_index = hash_set(flow, digest, bench_salt);

    // Keep packets of another microflow in flight, so that the count of step 2 stays above zero
    // through the events below and only the event match can drain
    $display("fence: drain on the dequeue event, release in order");
    for (int packet = 0; packet < 4; packet++) begin
      descriptor = make_descriptor(flow, digest ^ 32'h0F0F_0000, 100, 50, 1'b1);
      send(descriptor);
      expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "packet of another microflow left in flight");
    end

    // Build up the score, then sanction
    for (int packet = 0; packet < 3; packet++) begin
      descriptor = make_descriptor(flow, digest, 1500, 1024, 1'b1);
      send(descriptor);
      expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "building score");
    end
    recorded = descriptor.ll_sequence;
    for (int packet = 0; packet < 11; packet++) begin
      descriptor = make_descriptor(flow, digest, 1000, (packet % 3 == 2) ? 50 : 2048, packet % 4 != 3);
      held.push_back(descriptor);
      send(descriptor);
    end
    wait_quiet();
    foreach (held[index]) begin
      expect_no_verdict(held[index], "held behind the fence");
    end
    expect_register(SLICE_STATUS, 32'h0080_0000 - 32'h0001_0000 * 11 + 32'h0000_0100, "one context, eleven held");

    // Events that must not drain
    send_dequeue(flow, recorded - 16'd1);
    send_dequeue(slice_flow(8), recorded);
    send_dequeue(flow, recorded + 16'd32768);
    expect_no_release(300, "dequeue events before the recorded sequence or of another flow");
    send_dequeue(flow, recorded);
    wait_quiet();
    foreach (held[index]) begin
      expect_verdict(held[index], 1'b1, CAUSE_RELEASED, "released in order after the drain");
    end
    expect_register(SLICE_STATUS, 32'h0080_0000, "context free after the release");
    held.delete();

    // Return to the low-latency queue once the fence has freed
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "first packet after the fence freed, below the threshold");

    // Sanction again with no low-latency packet since: the recorded sequence is the same
    recorded = descriptor.ll_sequence;
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(descriptor);
    wait_quiet();
    expect_no_verdict(descriptor, "sanctioned again");
    if (models[0].contexts[models[0].fence_of(set_index, hash_way(flow, digest))].recorded != recorded) begin
      fail_now("model error: second fence recorded another sequence");
    end
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(descriptor);
    wait_quiet();
    expect_no_verdict(descriptor, "second fence holds later packets");
    send_dequeue(flow, recorded - 16'd1);
    expect_no_release(100, "event before the recorded sequence of the second fence");
    send_dequeue(flow, recorded);
    wait_quiet();
    expect_verdict(descriptor, 1'b1, CAUSE_RELEASED, "second fence released by an event of the same sequence");
    expect_register(SLICE_STATUS, 32'h0080_0000, "second fence free");

    // Land lookups on the last release (R1)
    $display("fence: R1 episodes");
    held_after_drain = 0;
    sent_after_drain = 0;
    for (int episode = 0; episode < 48; episode++) begin
      descriptor_t burst [6];
      int delay;
      int context_index;
      delay = episode;

      // Pass one packet first, because the last fence left the sequence stale
      send(make_descriptor(flow, digest, 100, 50, 1'b1));
      descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
      send(descriptor);
      for (int packet = 0; packet < 2 + episode % 3; packet++) begin
        send(make_descriptor(flow, digest, 100, 50, packet % 2 == 0));
      end
      wait_quiet();
      expect_no_verdict(descriptor, "R1 episode sanction");
      context_index = models[0].fence_of(set_index, hash_way(flow, digest));
      if (context_index < 0) begin
        fail_now("model error: R1 episode sanction left no context");
      end
      recorded = models[0].contexts[context_index].recorded;
      send_dequeue(flow, recorded);
      wait_cycles(delay);
      for (int packet = 0; packet < 6; packet++) begin
        burst[packet] = make_descriptor(flow, digest, 100, 50, packet != 3);
        send(burst[packet]);
      end
      wait_quiet(SETTLE_CYCLES);
      foreach (burst[packet]) begin
        wait_verdict(burst[packet]);
      end
      if (seen_verdicts[burst[0].buffer_pointer].cause == CAUSE_RELEASED) begin
        held_after_drain++;
      end else begin
        sent_after_drain++;
      end
    end
    $display("fence: R1 episodes with the first late descriptor held %0d, sent %0d", held_after_drain, sent_after_drain);
    if (held_after_drain == 0 || sent_after_drain == 0) begin
      fail_check("R1 episodes never straddled the last release");
    end
    expect_register(SLICE_STATUS, 32'h0080_0000, "R1: every entry and context free");
    r1_in_cycles();

    // Write the sequence only for low-latency packets
    $display("fence: sequence written only for low-latency packets");
    way = hash_way(flow, digest);
    expected = models[0].flow_table[set_index][way];
    sequence_counter[flow] += 16'd10;
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b0);
    send(descriptor);
    expect_verdict(descriptor, 1'b1, CAUSE_NOT_PROTECTED, "classic-bound descriptor");
    wait_quiet();
    expect_entry(way, set_index, expected, "classic-bound descriptor leaves the entry alone");
    configure(flow, 1'b0, 100, 1, 5000);
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_NOT_PROTECTED, "protection off, low-latency flag set");
    wait_quiet();
    expected.ll_sequence = descriptor.ll_sequence;
    expect_entry(way, set_index, expected, "protection off: sequence written, score and time kept");
    configure(flow, 1'b1, 100, 1, 5000);
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(descriptor);
    wait_quiet();
    expect_no_verdict(descriptor, "sanction with a free context");
    check_entry(way, set_index);
    if (models[0].flow_table[set_index][way].ll_sequence != descriptor.ll_sequence
        || !models[0].flow_table[set_index][way].mark
        || models[0].contexts[models[0].fence_of(set_index, way)].recorded != expected.ll_sequence) begin
      fail_now("model error: a new fence must record the entry's sequence and mark the sanctioned one");
    end
    send_dequeue(flow, expected.ll_sequence);
    wait_quiet();
    expect_verdict(descriptor, 1'b1, CAUSE_RELEASED, "released");

    // Redirect a stale sequence at once, measured from a sequence that a passed packet wrote
    $display("fence: stale sequence redirect");
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "packet below the threshold after the fence");
    wait_quiet();
    expected = models[0].flow_table[set_index][way];
    sequence_counter[flow] = expected.ll_sequence + 16'd32767 - 16'd1;
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(descriptor);
    wait_quiet();
    expect_no_verdict(descriptor, "sequence 2^15 - 1 ahead is not stale");
    send_dequeue(flow, expected.ll_sequence);
    wait_quiet();
    expect_verdict(descriptor, 1'b1, CAUSE_RELEASED, "released");
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "packet below the threshold after the second fence");
    wait_quiet();
    expected = models[0].flow_table[set_index][way];
    sequence_counter[flow] = expected.ll_sequence + 16'd32768 - 16'd1;
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b1, CAUSE_SANCTIONED, "sequence 2^15 ahead is stale: redirected at once");
    wait_quiet();
    expect_register(SLICE_STALE_REDIRECTS, 32'd1, "one stale redirect");
    check_entry(way, set_index);
    expect_register(SLICE_STATUS, 32'h0080_0000, "stale redirect takes no context");

    // Follow the mark: the next sanction finds the redirect's own mark
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b1, CAUSE_SANCTIONED, "sanction right after a stale redirect");
    wait_quiet();
    expect_register(SLICE_STALE_REDIRECTS, 32'd2, "two stale redirects");
    check_entry(way, set_index);

    // Keep the order of a fenced flow with protection off (R7)
    $display("fence: R7");
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "R7: packet below the threshold");
    descriptor = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    held.push_back(descriptor);
    send(descriptor);
    wait_quiet();
    configure(flow, 1'b0, 100, 1, 5000);
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b1);
    held.push_back(descriptor);
    send(descriptor);
    descriptor = make_descriptor(flow, digest, 100, 50, 1'b0);
    held.push_back(descriptor);
    send(descriptor);
    wait_quiet();
    foreach (held[index]) begin
      expect_no_verdict(held[index], "R7: held behind the fence");
    end
    check_entry(way, set_index);
    configure(flow, 1'b1, 100, 1, 5000);
    send_dequeue(flow, models[0].contexts[models[0].fence_of(set_index, way)].recorded);
    wait_quiet();
    foreach (held[index]) begin
      expect_verdict(held[index], 1'b1, CAUSE_RELEASED, "R7: released in order");
    end
    held_mark();
    finish_run();
  endtask

  // A held low-latency packet marks the entry: fence at x, hold at y, then a sanction at z with
  // z - y < 2^15 <= z - x must be redirected at once. The last low-latency packet before the fence
  // lies 20,000 before x, so that z is not stale against it.
  task automatic held_mark();
    bit [10:0] flow;
    bit [31:0] digest;
    bit [7:0] set_index;
    int way;
    descriptor_t passed;
    descriptor_t sanctioned;
    descriptor_t held;
    descriptor_t resanctioned;
    bit [31:0] stale_before;
    bit [31:0] data;
    bit [31:0] data_high;
    entry_t entry;
    $display("fence: mark of a held packet");
    flow = slice_flow(9);
    configure(flow, 1'b1, 100, 0, 5000);
    digest = 32'h4D41_524B;
    set_index = hash_set(flow, digest, bench_salt);

    // Pass one packet, then fence 20,000 sequence numbers later
    passed = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(passed);
    expect_verdict(passed, 1'b0, CAUSE_PASSED, "held mark: first packet");
    wait_quiet();
    way = hash_way(flow, digest);
    sequence_counter[flow] = passed.ll_sequence + 16'd20000 - 16'd1;
    sanctioned = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(sanctioned);
    wait_quiet();
    expect_no_verdict(sanctioned, "held mark: sanction at x opens a fence");
    expect_register(SLICE_STATUS, 32'h007F_0100, "held mark: one context, one held");

    // Hold a low-latency packet at y = x + 16,000
    sequence_counter[flow] = sanctioned.ll_sequence + 16'd16000 - 16'd1;
    held = make_descriptor(flow, digest, 100, 50, 1'b1);
    send(held);
    wait_quiet();
    expect_no_verdict(held, "held mark: packet at y held");
    read_register(12'({way[1:0], set_index, 1'b0}), data);
    read_register(12'({way[1:0], set_index, 1'b1}), data_high);
    entry = entry_t'({data_high, data});

    // End the fence with the event of the packet before it
    send_dequeue(flow, passed.ll_sequence);
    wait_quiet(SETTLE_CYCLES);
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "held mark: sanction released");
    expect_verdict(held, 1'b1, CAUSE_RELEASED, "held mark: held packet released");
    expect_register(SLICE_STATUS, 32'h0080_0000, "held mark: fence free");

    // Sanction at z = x + 47,000, which is 31,000 after y
    read_register(SLICE_STALE_REDIRECTS, stale_before);
    sequence_counter[flow] = sanctioned.ll_sequence + 16'd47000 - 16'd1;
    resanctioned = make_descriptor(flow, digest, 2000, 4000, 1'b1);
    send(resanctioned);
    wait_cycles(200);
    if (!seen_verdicts.exists(resanctioned.buffer_pointer)) begin
      fail_check($sformatf("held mark: sanction at %0d, %0d after the held packet, waits behind a new fence instead of a stale redirect",
                           resanctioned.ll_sequence, 16'(resanctioned.ll_sequence - held.ll_sequence)));
    end

    // Judge the mark that the hold wrote, read before the fence ended
    if (entry.ll_sequence != held.ll_sequence || !entry.mark) begin
      fail_check($sformatf("held mark: entry mark %0d sequence %0d after the hold at %0d, expected mark 1 and that sequence",
                           entry.mark, entry.ll_sequence, held.ll_sequence));
    end
    wait_quiet();
    expect_verdict(resanctioned, 1'b1, CAUSE_SANCTIONED, "held mark: stale redirect at once");
    expect_register(SLICE_STALE_REDIRECTS, stale_before + 32'd1, "held mark: one more stale redirect");
    check_register(SLICE_STALE_REDIRECTS);
    expect_register(SLICE_STATUS, 32'h0080_0000, "held mark: stale redirect takes no context");
    check_entry(way, set_index);
  endtask

  // R1 cycle by cycle: X1 misses at t, X2 is sanctioned at t + 2, X3 follows at t + 6, and one dequeue
  // event moves across the window one cycle at a time, so that one episode drains the context just
  // when the release reads X2 while X3 is in S2
  task automatic r1_in_cycles();
    bit [10:0] flow;
    int exact;
    int episode;
    int earliest;
    bit offset_covered [int];
    flow = slice_flow(17);
    configure(flow, 1'b1, 100, 0, 1000);
    $display("fence: R1 in cycles");
    exact = 0;
    episode = 0;
    earliest = 1000;
    for (int gap = 3; gap <= 6; gap++) begin
      for (int offset = 0; offset < 24; offset++) begin
        descriptor_t first;
        descriptor_t second;
        descriptor_t third;
        bit [31:0] digest;
        longint base;
        int last_step;
        digest = digest_for(flow, bench_salt, 8'(episode), 14'(16'h4000 + episode), 9'(episode % 512));
        first = make_descriptor(flow, digest, 16383, 8000, 1'b1);
        second = make_descriptor(flow, digest, 100, 200, 1'b1);
        third = make_descriptor(flow, digest, 100, 50, 1'b1);
        wait_quiet();
        base = dispatched;

        // Dispatch X1, X2 and X3 and post the event at its offset
        last_step = (offset > gap + 1) ? offset : gap + 1;
        for (int step = 0; step <= last_step; step++) begin
          if (step == 0) begin
            send(first);
          end
          if (step == 1) begin
            send(second);
          end
          if (step == gap + 1) begin
            send(third);
          end
          if (step == offset) begin
            post_dequeue(flow, first.ll_sequence);
          end
          @(negedge clk_core);
        end

        // Drain by a later event when the first came before the reservation
        wait_cycles(80);
        send_dequeue(flow, first.ll_sequence);
        wait_quiet(SETTLE_CYCLES);
        expect_verdict(first, 1'b0, CAUSE_PASSED, "R1 in cycles: X1 misses");
        expect_verdict(second, 1'b1, CAUSE_RELEASED, "R1 in cycles: X2 released");
        expect_verdict(third, 1'b1, CAUSE_RELEASED, "R1 in cycles: X3 held and released after X2");
        expect_register(SLICE_STATUS, 32'h0080_0000, "R1 in cycles: 128 entries free, no context busy");
        if (issue_cycle.exists(base + 2) && issue_cycle[base + 1] - issue_cycle[base] == 2
            && issue_cycle[base + 2] - issue_cycle[base] == 6) begin
          exact++;
          offset_covered[offset] = 1;
          foreach (release_log[position]) begin
            if (release_log[position].pointer == second.buffer_pointer
                && release_log[position].cycle - issue_cycle[base] < earliest) begin
              earliest = int'(release_log[position].cycle - issue_cycle[base]);
            end
          end
        end
        episode++;
      end
    end
    $display("fence: R1 in cycles, %0d of %0d episodes issued at t, t + 2 and t + 6 over %0d event offsets, earliest release of X2 %0d cycles after X1",
             exact, episode, offset_covered.size(), earliest);
    if (offset_covered.size() != 24) begin
      fail_check("R1 in cycles: the event offsets were not all covered with X1, X2 and X3 at t, t + 2 and t + 6");
    end
  endtask

  function automatic int hash_way(bit [10:0] flow, bit [31:0] digest);
    bit [7:0] set_index;
    bit [13:0] tag;
    set_index = hash_set(flow, digest, bench_salt);
    tag = hash_tag(flow, digest, bench_salt);
    for (int way = 0; way < WAYS; way++) begin
      if (models[0].flow_table[set_index][way].valid && models[0].flow_table[set_index][way].tag == tag) begin
        return way;
      end
    end
    fail_now("bench error: microflow not in the table");
    return 0;
  endfunction

  // Sanction a new microflow and hold count more behind it
  task automatic fence_microflow(bit [10:0] flow, bit [31:0] digest, int count, output descriptor_t sanctioned);
    descriptor_t descriptor;
    descriptor = make_descriptor(flow, digest, 100, 10, 1'b1);
    send(descriptor);
    wait_verdict(descriptor);
    sanctioned = make_descriptor(flow, digest, 16383, 8000, 1'b1);
    send(sanctioned);
    for (int packet = 0; packet < count; packet++) begin
      send(make_descriptor(flow, digest, 100, 10, packet % 2 == 0));
    end
  endtask

  // Hold timer with its sticky bit and count, then contexts exhausted
  task automatic test_timer();
    bit [10:0] flow;
    descriptor_t sanctioned;
    descriptor_t extra [16];
    descriptor_t descriptor;
    bit [31:0] data;
    flow = slice_flow(9);
    configure(flow, 1'b1, 100, 0, 1000);
    jump_time(500);

    // Expire at exactly five units
    $display("timer: HOLD_LIMIT 5");
    write_register(SLICE_HOLD_LIMIT, 32'd5);
    fence_microflow(flow, 32'hA5A5_0001, 3, sanctioned);
    wait_quiet();
    expect_no_verdict(sanctioned, "held until the timer");
    for (int unit = 1; unit <= 4; unit++) begin
      tick_time();
      expect_no_release(60, $sformatf("timer after %0d of 5 units", unit));
    end
    expect_register(SLICE_STATUS, 32'h0080_0000 - 32'h0004_0000 + 32'h0000_0100, "four held before expiry");
    tick_time();
    wait_cycles(60);
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "released by the timer at 5 units");
    wait_quiet();
    expect_register(SLICE_STATUS, 32'h0080_0001, "TIMER sticky set, buffer free");
    expect_register(SLICE_TIMER_DRAINS, 32'd1, "one timer drain");
    write_register(SLICE_STATUS, 32'hFFFF_FFFE);
    expect_register(SLICE_STATUS, 32'h0080_0001, "writing 0 to bit 0 keeps TIMER");
    write_register(SLICE_STATUS, 32'h0000_0001);
    expect_register(SLICE_STATUS, 32'h0080_0000, "writing 1 clears TIMER");
    expect_register(SLICE_TIMER_DRAINS, 32'd1, "count kept after clearing TIMER");

    // Expire a zero limit at the next unit
    $display("timer: HOLD_LIMIT 0");
    write_register(SLICE_HOLD_LIMIT, 32'd0);
    fence_microflow(flow, 32'hA5A5_0002, 2, sanctioned);
    wait_quiet();
    expect_no_release(200, "HOLD_LIMIT 0 before the next unit");
    tick_time();
    wait_cycles(60);
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "released at the next unit");
    wait_quiet();
    expect_register(SLICE_TIMER_DRAINS, 32'd2, "two timer drains");
    check_register(SLICE_STATUS);

    // Exhaust the contexts
    $display("timer: contexts exhausted");
    write_register(SLICE_HOLD_LIMIT, 32'd10000);
    write_register(SLICE_STATUS, 32'h0000_0001);
    for (int number = 0; number < FENCE_CONTEXTS; number++) begin
      configure(slice_flow(10 + number), 1'b1, 100, 0, 1000);
      fence_microflow(slice_flow(10 + number), 32'hC0DE_0000 + number, 1, extra[number]);
    end
    wait_quiet();
    expect_register(SLICE_STATUS, {8'd0, 8'(BUFFER_ENTRIES - 2 * FENCE_CONTEXTS), 3'd0, 5'(FENCE_CONTEXTS), 8'd0},
                    $sformatf("%0d contexts, %0d held", FENCE_CONTEXTS, 2 * FENCE_CONTEXTS));
    descriptor = make_descriptor(slice_flow(9), 32'hBEEF_0001, 100, 10, 1'b1);
    send(descriptor);
    descriptor = make_descriptor(slice_flow(9), 32'hBEEF_0001, 16383, 8000, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_SANCTIONED, "sanction with no free context");
    descriptor = make_descriptor(slice_flow(9), 32'hBEEF_0001, 100, 200, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_SANCTIONED, "second sanction with no free context");
    wait_quiet();
    expect_register(SLICE_UNFENCED_SANCTIONS, 32'd2, "two unfenced sanctions");
    begin
      bit [7:0] set_index;
      set_index = hash_set(slice_flow(9), 32'hBEEF_0001, bench_salt);
      check_entry(hash_way(slice_flow(9), 32'hBEEF_0001), set_index);
      if (models[0].flow_table[set_index][hash_way(slice_flow(9), 32'hBEEF_0001)].ll_sequence != descriptor.ll_sequence) begin
        fail_now("model error: unfenced sanction did not take the descriptor's sequence");
      end
    end

    // Drain them all by dequeue events
    for (int number = 0; number < FENCE_CONTEXTS; number++) begin
      send_dequeue(slice_flow(10 + number), sequence_counter[slice_flow(10 + number)]);
    end
    wait_quiet();
    for (int number = 0; number < FENCE_CONTEXTS; number++) begin
      expect_verdict(extra[number], 1'b1, CAUSE_RELEASED, "released after exhaustion");
    end
    read_register(SLICE_STATUS, data);
    $display("timer: STATUS 0x%08h after draining every context", data);
    finish_run();
  endtask

  // Reserve stall with nothing lost or released early
  task automatic test_reserve();
    bit [10:0] flow;
    bit [10:0] other_flow;
    descriptor_t sanctioned;
    descriptor_t other;
    descriptor_t last_held;
    bit [31:0] data;
    bit [31:0] stalls_first;
    bit [31:0] stalls_second;
    longint first_cycle;
    longint second_cycle;
    longint verdicts_before;
    flow = slice_flow(11);
    other_flow = slice_flow(12);
    configure(flow, 1'b1, 100, 0, 1000);
    configure(other_flow, 1'b1, 100, 0, 60000);
    end_first_epoch();
    expect_register(SLICE_RESERVE_STALLS, 32'd0, "no reserve stall yet");

    // Hold 135 descriptors behind one fence, with another flow behind them
    $display("reserve: filling the hold buffer");
    fence_microflow(flow, 32'h5EED_0001, 134, sanctioned);
    for (int packet = 0; packet < 4; packet++) begin
      last_held = make_descriptor(flow, 32'h5EED_0001, 100, 10, 1'b1);
      send(last_held);
    end
    other = make_descriptor(other_flow, 32'h0BAD_CAFE, 100, 10, 1'b1);
    send(other);
    wait_cycles(1000);
    verdicts_before = verdicts_seen;
    expect_no_verdict(other, "a descriptor behind the reserve stall");
    expect_register(SLICE_STATUS, 32'h0003_0100, "buffer at its reserve: 3 free, one context");

    // A table read still issues while descriptors wait
    resolve_issued(200);
    begin
      bit [7:0] set_index;
      set_index = hash_set(flow, 32'h5EED_0001, bench_salt);
      check_entry(hash_way(flow, 32'h5EED_0001), set_index);
    end
    first_cycle = cycle;
    read_register(SLICE_RESERVE_STALLS, stalls_first);
    wait_cycles(400);
    second_cycle = cycle;
    read_register(SLICE_RESERVE_STALLS, stalls_second);
    $display("reserve: RESERVE_STALLS %0d, then %0d after %0d cycles", stalls_first, stalls_second, second_cycle - first_cycle);
    if (stalls_first == 0 || stalls_second - stalls_first < (second_cycle - first_cycle) / 2 - 8
        || stalls_second - stalls_first > second_cycle - first_cycle + 8) begin
      fail_check($sformatf("RESERVE_STALLS does not count the waiting cycles: %0d, then %0d after %0d cycles",
                         stalls_first, stalls_second, second_cycle - first_cycle));
    end
    if (verdicts_seen != verdicts_before || dispatch_queue.size() == 0) begin
      fail_check("descriptors moved while the reserve stall should hold them");
    end

    // Drain and resume issue
    $display("reserve: draining");
    send_dequeue(flow, sequence_counter[flow]);
    wait_quiet();
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "first of the list");
    expect_verdict(last_held, 1'b1, CAUSE_RELEASED, "last of the list, held after the stall");
    expect_verdict(other, 1'b0, CAUSE_PASSED, "descriptor behind the stall");
    expect_register(SLICE_STATUS, 32'h0080_0000, "buffer free after the drain");

    // Fill again, so that the buffer's entries are linked in a new order
    $display("reserve: second round");
    fence_microflow(flow, 32'h5EED_0002, 134, sanctioned);
    for (int packet = 0; packet < 4; packet++) begin
      last_held = make_descriptor(flow, 32'h5EED_0002, 100, 10, 1'b1);
      send(last_held);
    end
    wait_cycles(1000);
    expect_register(SLICE_STATUS, 32'h0003_0100, "second round at its reserve");
    send_dequeue(flow, sequence_counter[flow]);
    wait_quiet();
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "first of the second list");
    expect_verdict(last_held, 1'b1, CAUSE_RELEASED, "last of the second list");

    // Stop at the reserve with new fences only. A new fence's hold counts in flight from its
    // reservation in S4, so the sanction issued just before each decision is still unknown and
    // takes a reserve entry: free_before - 2 fences open and 2 entries stay free.
    $display("reserve: new fences at the edge of the reserve");
    for (int number = 0; number < FENCE_CONTEXTS - 1; number++) begin
      configure(slice_flow(30 + number), 1'b1, 100, 0, 1000);
    end
    for (int margin = 0; margin < 3; margin++) begin
      descriptor_t new_fences [$];
      int free_before;
      int opened;
      free_before = 4 + margin;
      opened = free_before - 2;
      fence_microflow(flow, 32'h5EED_0100 + margin, BUFFER_ENTRIES - free_before - 1, sanctioned);
      for (int number = 0; number < FENCE_CONTEXTS - 1; number++) begin
        send(make_descriptor(slice_flow(30 + number), 32'hED6E_0000 + 16 * margin + number, 100, 10, 1'b1));
      end
      wait_quiet();
      expect_register(SLICE_STATUS, {8'd0, 8'(free_before), 3'd0, 5'd1, 8'd0}, "one fence before the new ones");
      for (int number = 0; number < FENCE_CONTEXTS - 1; number++) begin
        descriptor_t descriptor;
        descriptor = make_descriptor(slice_flow(30 + number), 32'hED6E_0000 + 16 * margin + number, 16383, 8000, 1'b1);
        new_fences.push_back(descriptor);
        send(descriptor);
      end
      wait_cycles(200);
      resolve_issued(100);
      expect_register(SLICE_STATUS, {8'd0, 8'd2, 3'd0, 5'(1 + opened), 8'd0},
                      $sformatf("%0d free before the new fences: %0d open and 2 entries stay free", free_before, opened));

      // Drain every fence, twice, so that fences opened after the first round of events drain too
      for (int round = 0; round < 2; round++) begin
        send_dequeue(flow, sequence_counter[flow]);
        for (int number = 0; number < FENCE_CONTEXTS - 1; number++) begin
          send_dequeue(slice_flow(30 + number), sequence_counter[slice_flow(30 + number)]);
        end
        wait_quiet(SETTLE_CYCLES);
      end
      foreach (new_fences[index]) begin
        expect_verdict(new_fences[index], 1'b1, CAUSE_RELEASED, "new fence at the reserve, released");
      end
      expect_register(SLICE_STATUS, 32'h0080_0000, "every fence free after the edge of the reserve");
    end

    // Stop at the reserve with a new fence whose next descriptor joins it by forwarding. That hold
    // counts in flight from the reservation, so at most max(2, free_before - 3) descriptors issue.
    $display("reserve: a new fence and its followers at the edge of the reserve");
    for (int margin = 0; margin < 4; margin++) begin
      descriptor_t followers [$];
      bit [31:0] digest;
      int free_before;
      int issued;
      free_before = 4 + margin;
      issued = (free_before - 3 > 2) ? free_before - 3 : 2;
      digest = 32'hF011_0000 + margin;
      fence_microflow(flow, 32'h5EED_0180 + margin, BUFFER_ENTRIES - free_before - 1, sanctioned);
      send(make_descriptor(slice_flow(30), digest, 100, 10, 1'b1));
      wait_quiet();
      expect_register(SLICE_STATUS, {8'd0, 8'(free_before), 3'd0, 5'd1, 8'd0}, "one fence before the new one");
      for (int packet = 0; packet < 7; packet++) begin
        descriptor_t descriptor;
        descriptor = (packet == 0) ? make_descriptor(slice_flow(30), digest, 16383, 8000, 1'b1)
                                   : make_descriptor(slice_flow(30), digest, 100, 10, 1'b1);
        followers.push_back(descriptor);
        send(descriptor);
      end
      wait_cycles(200);
      resolve_issued(100);
      expect_register(SLICE_STATUS, {8'd0, 8'(free_before - issued), 3'd0, 5'd2, 8'd0},
                      $sformatf("%0d free before the new fence: %0d of its descriptors held", free_before, issued));
      for (int round = 0; round < 2; round++) begin
        send_dequeue(flow, sequence_counter[flow]);
        send_dequeue(slice_flow(30), sequence_counter[slice_flow(30)]);
        wait_quiet(SETTLE_CYCLES);
      end
      foreach (followers[index]) begin
        expect_verdict(followers[index], 1'b1, CAUSE_RELEASED, "new fence and followers at the reserve, released");
      end
      expect_register(SLICE_STATUS, 32'h0080_0000, "every fence free after the followers");
    end

    // Saturate RESERVE_STALLS with one long wait
    $display("reserve: RESERVE_STALLS saturation");
    fence_microflow(flow, 32'h5EED_0200, 134, sanctioned);
    wait_cycles(66000);
    expect_register(SLICE_RESERVE_STALLS, 32'h0000_FFFF, "RESERVE_STALLS saturates at 65,535");
    send_dequeue(flow, sequence_counter[flow]);
    wait_quiet();
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "first of the saturating list");
    finish_run();
  endtask

  // Aging sweep over long pauses with a fast time base
  task automatic test_aging();
    bit [10:0] flow;
    bit [31:0] digest;
    bit [7:0] set_index;
    int way;
    descriptor_t descriptor;
    entry_t expected;
    flow = slice_flow(13);
    digest = 32'h0A61_0001;
    configure(flow, 1'b1, 100, 3, 40000);
    set_index = hash_set(flow, digest, bench_salt);
    jump_time(100);

    // Build a score of about 36,000
    $display("aging: building the score");
    for (int packet = 0; packet < 4; packet++) begin
      descriptor = make_descriptor(flow, digest, 9000, 1024, 1'b1);
      send(descriptor);
      expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "building");
      tick_time();
    end
    wait_quiet();
    way = hash_way(flow, digest);
    check_entry(way, set_index);

    // Pause 8,000 units
    $display("aging: pause of 8,000 units");
    time_step = 1;
    wait_cycles(8000 - 8);
    time_step = 0;
    wait_cycles(8);
    check_entry(way, set_index);
    descriptor = make_descriptor(flow, digest, 9000, 1024, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "after 8,000 units");
    wait_quiet();
    check_entry(way, set_index);

    // Pause 70,000 units, past the wrap of the elapsed time, with other traffic at the full rate
    $display("aging: pause of 70,000 units with unscored traffic");
    configure(slice_flow(14), 1'b0, 0, 0, 0);
    time_step = 1;
    filler_traffic(slice_flow(14), 20000);
    check_entry(way, set_index);
    filler_traffic(slice_flow(14), 30000);
    check_entry(way, set_index);
    filler_traffic(slice_flow(14), 20000 - 100);
    wait_cycles(40);
    time_step = 0;
    wait_cycles(8);
    descriptor = make_descriptor(flow, digest, 9000, 1024, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "after 70,000 units, no false sanction");
    wait_quiet();
    expected = '{valid: 1'b1, tag: hash_tag(flow, digest, bench_salt), mark: 1'b0, score: 16'd9000,
                 last_update: time_absolute[15:0], ll_sequence: descriptor.ll_sequence};
    expect_entry(way, set_index, expected, "R5: score is the charge alone, time is the stamp");
    check_entry(way, set_index);
    finish_run();
  endtask

  // Register accesses against traffic, back-pressure, salt and a reset in mid-traffic
  task automatic test_registers();
    bit [10:0] flow;
    bit [31:0] data;
    bit [31:0] digests [12];
    flow = slice_flow(15);
    configure(flow, 1'b1, 100, 2, 65535);

    // Reset values and access rules
    $display("registers: reset values");
    expect_register(SLICE_STATUS, 32'h0080_0000, "STATUS after reset");
    expect_register(SLICE_SALT, SALT_RESET, "SALT after reset");
    expect_register(SLICE_HOLD_LIMIT, 32'd10000, "HOLD_LIMIT after reset");
    for (int address = 12'h803; address <= 12'h806; address++) begin
      expect_register(12'(address), 32'd0, "counter after reset");
    end
    expect_register(12'h807, 32'd0, "unmapped");
    expect_register(12'hABC, 32'd0, "unmapped");
    expect_register(12'hFFF, 32'd0, "unmapped");
    for (int probe = 0; probe < 8; probe++) begin
      check_register(12'($urandom_range(12'h7FF)));
    end
    write_register(SLICE_HOLD_LIMIT, 32'hFFFF_1234);
    expect_register(SLICE_HOLD_LIMIT, 32'h0000_1234, "HOLD_LIMIT keeps 16 bits");
    write_register(SLICE_HOLD_LIMIT, 32'd10000);
    write_register(SLICE_UNFENCED_SANCTIONS, 32'h1234);
    write_register(SLICE_RESERVE_STALLS, 32'h1234);
    write_register(12'h807, 32'h1234);
    expect_register(SLICE_UNFENCED_SANCTIONS, 32'd0, "read-only counter ignores writes");
    expect_register(SLICE_RESERVE_STALLS, 32'd0, "read-only counter ignores writes");
    expect_register(12'h807, 32'd0, "unmapped ignores writes");
    write_register(SLICE_STATUS, 32'hFFFF_FFFF);
    expect_register(SLICE_STATUS, 32'h0080_0000, "STATUS fields other than TIMER are read only");

    // Table reads against traffic, with verdict credits held back at random
    $display("registers: table reads against traffic");
    for (int number = 0; number < 12; number++) begin
      digests[number] = digest_for(flow, bench_salt, 8'(40 + number % 2), 14'(number + 1), 9'(number));
    end
    time_step = 7;
    credit_percent = 40;
    stop_reads = 0;
    reads_done = 0;
    reads_running = 1;
    fork
      begin
        while (!stop_reads) begin
          bit [11:0] address;
          bit [31:0] read_data;
          longint first;
          longint last;
          address = {2'($urandom_range(3)), 8'(40 + $urandom_range(1)), 1'($urandom_range(1))};
          register_access(1'b0, address, 32'd0, read_data, first, last);
          foreach (models[index]) begin
            models[index].watch_table_read(address[10:9], address[8:1], address[0], first, last, read_data);
          end
          prune_models();
          reads_done++;
          wait_cycles($urandom_range(6));
        end
        reads_running = 0;
      end
    join_none
    for (int step = 0; step < 6000; step++) begin
      if ($urandom_range(99) < 30) begin
        send(make_descriptor(flow, digests[$urandom_range(11)], 64 + $urandom_range(1000), $urandom_range(2000), $urandom_range(9) != 0));
      end
      @(negedge clk_core);
    end
    stop_reads = 1;
    while (reads_running) begin
      @(negedge clk_core);
    end
    wait_quiet();
    wait_cycles(40);
    credit_percent = 100;
    time_step = 0;
    wait_quiet();
    foreach (models[index]) begin
      models[index].check_table_reads();
      if (models[index].pending_reads.size() != 0) begin
        models[index].fail("table reads left unjudged after traffic");
      end
    end
    prune_models();
    $display("registers: %0d table reads judged during traffic", reads_done);
    if (reads_done < 100) begin
      fail_now("too few table reads during traffic");
    end

    // Table reads keep their turn ahead of descriptors at the full rate
    $display("registers: table reads against a full input FIFO");
    begin
      int idle_delay;
      int worst_delay;
      idle_delay = 0;
      for (int probe = 0; probe < 4; probe++) begin
        longint start;
        start = cycle;
        check_register(12'({2'(probe), 8'd40, 1'b0}));
        idle_delay = (cycle - start > idle_delay) ? int'(cycle - start) : idle_delay;
      end
      worst_delay = 0;
      stop_filling = 0;
      time_step = 7;
      filling = 1;
      fork
        begin
          while (!stop_filling) begin
            while (dispatch_queue.size() < 4) begin
              send(make_descriptor(flow, digests[$urandom_range(11)], 64 + $urandom_range(1000), $urandom_range(2000), 1'b1));
            end
            @(negedge clk_core);
          end
          filling = 0;
        end
      join_none
      wait_cycles(20);
      for (int read_number = 0; read_number < 150; read_number++) begin
        bit [11:0] address;
        bit [31:0] read_data;
        longint first;
        longint last;
        longint start;
        address = {2'($urandom_range(3)), 8'(40 + $urandom_range(1)), 1'($urandom_range(1))};
        start = cycle;
        register_access(1'b0, address, 32'd0, read_data, first, last);
        worst_delay = (cycle - start > worst_delay) ? int'(cycle - start) : worst_delay;
        foreach (models[index]) begin
          models[index].watch_table_read(address[10:9], address[8:1], address[0], first, last, read_data);
        end
        prune_models();
        wait_cycles($urandom_range(3));
      end
      stop_filling = 1;
      while (filling) begin
        @(negedge clk_core);
      end
      time_step = 0;
      wait_quiet();
      foreach (models[index]) begin
        models[index].check_table_reads();
        if (models[index].pending_reads.size() != 0) begin
          models[index].fail("table reads left unjudged after the full-rate traffic");
        end
      end
      prune_models();
      $display("registers: table read took at most %0d cycles idle and %0d against a full input FIFO", idle_delay, worst_delay);
      if (worst_delay > idle_delay + READ_DELAY_LIMIT) begin
        fail_check($sformatf("table read waited %0d cycles behind descriptors, %0d idle", worst_delay, idle_delay));
      end
    end

    // A new salt moves new microflows to new sets
    $display("registers: salt");
    write_register(SLICE_SALT, 32'h0123_4567);
    expect_register(SLICE_SALT, 32'h0123_4567, "SALT written");
    for (int number = 0; number < 8; number++) begin
      bit [31:0] digest;
      descriptor_t descriptor;
      digest = 32'h5A17_0000 + number;
      descriptor = make_descriptor(flow, digest, 500, 100, 1'b1);
      send(descriptor);
      wait_quiet();
      for (int way = 0; way < 4; way++) begin
        check_entry(way, hash_set(flow, digest, bench_salt));
      end
    end
    finish_run();

    // Reset in mid-traffic
    $display("registers: reset in mid-traffic");
    configure(flow, 1'b1, 100, 2, 3000);
    for (int packet = 0; packet < 40; packet++) begin
      send(make_descriptor(flow, digests[packet % 12], 1000, 2000, 1'b1));
    end
    wait_cycles(30);
    reset_slice(12);
    expect_register(SLICE_STATUS, 32'h0080_0000, "STATUS after a reset in traffic");
    expect_register(SLICE_SALT, SALT_RESET, "SALT after a reset in traffic");
    for (int number = 0; number < 12; number += 3) begin
      check_entry(number % 4, 40 + number % 2);
    end
    for (int packet = 0; packet < 12; packet++) begin
      send(make_descriptor(flow, digests[packet], 100, 10, 1'b1));
    end
    finish_run();
  endtask

  // Keep one microflow's descriptors waiting at dispatch
  task automatic keep_sending(bit [10:0] service_flow, bit [31:0] digest, int depth);
    while (dispatch_queue.size() < depth) begin
      send(make_descriptor(service_flow, digest, 100, 10, 1'b1));
    end
  endtask

  // Unscored classic traffic at the full rate, which never writes the table
  task automatic filler_traffic(bit [10:0] service_flow, int cycles);
    repeat (cycles) begin
      while (dispatch_queue.size() < 4) begin
        send(make_descriptor(service_flow, $urandom(), 64, 0, 1'b0));
      end
      @(negedge clk_core);
    end
  endtask

  // Releases of one microflow seen after a cycle
  function automatic int releases_of(int microflow, longint after);
    int count;
    count = 0;
    foreach (release_log[position]) begin
      if (release_log[position].cycle > after && release_log[position].microflow == microflow) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two drained fences, one of whose microflows sends at the full rate
  task automatic starvation_episode(bit quiet_first, bit [10:0] sender_flow, bit [31:0] sender_digest,
                                    bit [10:0] quiet_flow, bit [31:0] quiet_digest);
    descriptor_t sanctioned;
    int sender_key;
    int quiet_key;
    int quiet_held;
    int sender_before [$:3];
    longint drain_cycle;
    longint sent_before;
    longint sent_during;
    quiet_held = 4;
    sender_key = microflow_key(sender_flow, sender_digest);
    quiet_key = microflow_key(quiet_flow, quiet_digest);

    // Fence both, in either order of allocation
    if (quiet_first) begin
      fence_microflow(quiet_flow, quiet_digest, quiet_held - 1, sanctioned);
      wait_quiet();
      fence_microflow(sender_flow, sender_digest, 24, sanctioned);
    end else begin
      fence_microflow(sender_flow, sender_digest, 24, sanctioned);
      wait_quiet();
      fence_microflow(quiet_flow, quiet_digest, quiet_held - 1, sanctioned);
    end
    wait_quiet();
    expect_register(SLICE_STATUS, 32'h0080_0000 - 32'h0001_0000 * (25 + quiet_held) + 32'h0000_0200,
                    "two fences before the drain");

    // Drain the sender, which keeps sending into its list
    post_dequeue(sender_flow, sequence_counter[sender_flow]);
    for (int step = 0; step < 40; step++) begin
      keep_sending(sender_flow, sender_digest, 2);
      @(negedge clk_core);
    end

    // Drain the quiet one while the sender goes on
    post_dequeue(quiet_flow, sequence_counter[quiet_flow]);
    drain_cycle = cycle;
    sent_before = dispatched;
    for (int step = 0; step < 200; step++) begin
      keep_sending(sender_flow, sender_digest, 2);
      @(negedge clk_core);
      if (releases_of(quiet_key, drain_cycle) == quiet_held && sender_before.size() == 0) begin
        foreach (release_log[position]) begin
          if (release_log[position].cycle > drain_cycle && release_log[position].microflow == quiet_key) begin
            sender_before.push_back(releases_of(sender_key, drain_cycle)
                                    - releases_of(sender_key, release_log[position].cycle - 1));
          end
        end
      end
    end
    sent_during = dispatched - sent_before;
    dispatch_queue.delete();

    // Judge the rotation: the first quiet release comes within two release slots of its turn, then
    // the two fences alternate
    $display("starvation: quiet fence allocated %0s, %0d sender descriptors dispatched after its drain, sender releases before each quiet release %0d %0d %0d %0d",
             quiet_first ? "first" : "second", sent_during, sender_before[0], sender_before[1], sender_before[2],
             sender_before[3]);
    if (sender_before.size() != quiet_held) begin
      fail_check($sformatf("drained fence released %0d of %0d descriptors in 200 cycles while another microflow sent (pipeline model: starvation)",
                           releases_of(quiet_key, drain_cycle), quiet_held));
    end else begin
      if (sender_before[0] > 2 + ROTATION_SLOTS) begin
        fail_check($sformatf("first quiet release came after %0d sender releases, more than round robin allows",
                             sender_before[0]));
      end
      for (int position = 1; position < quiet_held; position++) begin
        if (sender_before[position] - sender_before[position - 1] > 1) begin
          fail_check($sformatf("quiet releases %0d and %0d are %0d sender releases apart, more than round robin allows",
                               position, position + 1, sender_before[position] - sender_before[position - 1]));
        end
      end
    end
    if (sent_during < 50) begin
      fail_check($sformatf("the sender dispatched only %0d descriptors in 200 cycles", sent_during));
    end
    wait_quiet(SETTLE_CYCLES);
    expect_register(SLICE_STATUS, 32'h0080_0000, "both fences free after the episode");
  endtask

  // A drained fence frees while another flow looks up its set in every issue slot
  // A microflow redirected as stale over a quarter of the sequence space steps back by one. Its
  // sanction reads the last redirect's mark as a recorded sequence and opens a fence, which has no
  // packet to wait for, so it drains on the empty count and issue goes on.
  task automatic test_stale_mark();
    localparam int REDIRECTS = 16'hC004 - 16'h8006 + 1;
    localparam int STEPPED = 200;
    localparam int ISSUE_GAP_LIMIT = 64;
    bit [10:0] flow;
    bit [31:0] digest;
    descriptor_t descriptor;
    descriptor_t stepped [$];
    bit [31:0] status;
    longint returned;
    longint last_credit;
    longint longest_gap;
    longint started;
    int released;
    int redirected;
    flow = slice_flow(40);
    digest = 32'h5EA1_0C04;
    configure(flow, 1'b1, 0, 0, 100);
    time_step = 0;
    end_first_epoch();

    // Pass sequence 5 and send its event
    $display("stale_mark: sequence 5 passes and its event is sent");
    sequence_counter[flow] = 16'd4;
    descriptor = make_descriptor(flow, digest, 10, 10, 1'b1);
    send(descriptor);
    expect_verdict(descriptor, 1'b0, CAUSE_PASSED, "sequence 5");
    send_dequeue(flow, descriptor.ll_sequence);
    wait_quiet();

    // Redirect 0x8006 to 0xC004 as stale, each moving the mark along
    $display("stale_mark: sequences 0x8006 to 0xC004 sanctioned");
    sequence_counter[flow] = 16'h8005;
    for (int packet = 0; packet < REDIRECTS; packet++) begin
      descriptor = make_descriptor(flow, digest, 2000, 1000, 1'b1);
      expected_outcome[descriptor.buffer_pointer] = '{1'b1, CAUSE_SANCTIONED, "sanction between 0x8006 and 0xC004"};
      send(descriptor);
    end
    wait_quiet(60, 4 * REDIRECTS);
    expect_register(SLICE_STALE_REDIRECTS, 32'(REDIRECTS), "every sanction from 0x8006 to 0xC004 redirected as stale");
    expect_register(SLICE_STATUS, 32'h0080_0000, "no context after the stale redirects");

    // Step back to 0x8005 and number on, with nothing of the slice in flight
    $display("stale_mark: the microflow steps back to 0x8005 and numbers on");
    sequence_counter[flow] = 16'h8004;
    for (int packet = 0; packet < STEPPED; packet++) begin
      descriptor = make_descriptor(flow, digest, 2000, 1000, 1'b1);
      stepped.push_back(descriptor);
      send(descriptor);
    end

    // Watch issue until every stepped descriptor has left
    started = cycle;
    returned = credits_returned;
    last_credit = cycle;
    longest_gap = 0;
    while (!seen_verdicts.exists(stepped[STEPPED - 1].buffer_pointer)) begin
      @(negedge clk_core);
      if (credits_returned != returned || dispatch_queue.size() == 0) begin
        returned = credits_returned;
        last_credit = cycle;
      end
      if (cycle - last_credit > longest_gap) begin
        longest_gap = cycle - last_credit;
      end
      if (cycle - last_credit > ISSUE_GAP_LIMIT) begin
        read_register(SLICE_STATUS, status);
        fail_now($sformatf("stale_mark: the slice took no descriptor for %0d cycles with %0d waiting (STATUS 0x%08h)",
                           ISSUE_GAP_LIMIT, dispatch_queue.size(), status));
      end
    end
    wait_quiet();

    // Judge the stepped descriptors: all classic, redirected at once on the marked entry
    released = 0;
    redirected = 0;
    foreach (stepped[index]) begin
      verdict_t seen;
      seen = seen_verdicts[stepped[index].buffer_pointer];
      if (seen.queue != 1'b1 || !(seen.cause inside {CAUSE_RELEASED, CAUSE_SANCTIONED})) begin
        fail_check($sformatf("stale_mark: sequence 0x%04h left as %s, expected the classic queue",
                             stepped[index].ll_sequence, verdict_text(seen)));
      end
      released += (seen.cause == CAUSE_RELEASED);
      redirected += (seen.cause == CAUSE_SANCTIONED);
    end
    if (seen_verdicts[stepped[0].buffer_pointer].cause != CAUSE_SANCTIONED) begin
      fail_check($sformatf("stale_mark: sequence 0x8005 left as %s, expected a stale redirect on the marked entry",
                           verdict_text(seen_verdicts[stepped[0].buffer_pointer])));
    end
    if (released != 0) begin
      fail_check($sformatf("stale_mark: %0d stepped descriptors released from a fence, expected none opened on the marked entry",
                           released));
    end
    expect_register(SLICE_STATUS, 32'h0080_0000, "no context after the step back");
    $display("stale_mark: %0d stepped descriptors left in %0d cycles, %0d released, %0d redirected, longest issue gap %0d cycles",
             STEPPED, cycle - started, released, redirected, longest_gap);
    expect_register(SLICE_STATUS, 32'h0080_0000, "every context and entry free after the step back");
    expect_register(SLICE_TIMER_DRAINS, 32'd0, "no timer drain");
    empty_count_drain();
    epoch_restart();
    finish_run();
  endtask

  // A fence whose recorded packet's event came before the sanction drains when the event of the
  // slice's last other low-latency packet in flight empties the count. The event goes out at four
  // offsets, so that it meets the count in every phase of the cycle. Later episodes end an epoch
  // one to twelve cycles after the other packet's dispatch, so that one end falls in the cycle in
  // which the count takes that packet's verdict.
  task automatic empty_count_drain();
    localparam int EPISODES = 8;
    localparam int EPOCH_OFFSETS = 12;
    localparam int DRAIN_LIMIT = 100;
    bit [10:0] flow;
    bit [10:0] other_flow;
    descriptor_t other;
    descriptor_t passed;
    descriptor_t sanctioned;
    longint sent_cycle;
    flow = slice_flow(41);
    other_flow = slice_flow(42);
    configure(flow, 1'b1, 0, 0, 100);
    configure(other_flow, 1'b0, 0, 0, 0);
    $display("stale_mark: fences drained by the event that empties the count");
    for (int episode = 0; episode < EPISODES + EPOCH_OFFSETS; episode++) begin
      bit [31:0] digest;
      digest = 32'hC0C0_0000 + episode;
      if (episode == EPISODES) begin
        $display("stale_mark: the same with an epoch end near the other packet's verdict");
        write_register(SLICE_HOLD_LIMIT, 32'd1);
      end

      // Leave one packet of another service flow in flight
      other = make_descriptor(other_flow, 32'h0DD0_0000 + episode, 100, 10, 1'b1);
      send(other);
      if (episode >= EPISODES) begin
        longint dispatched_before;
        dispatched_before = dispatched;
        while (dispatched == dispatched_before) begin
          @(negedge clk_core);
        end
        wait_cycles(episode - EPISODES);
        tick_time();
      end
      expect_verdict(other, 1'b0, CAUSE_NOT_PROTECTED, "packet of another service flow");

      // Pass the recorded packet and send its event, then sanction
      passed = make_descriptor(flow, digest, 10, 10, 1'b1);
      send(passed);
      expect_verdict(passed, 1'b0, CAUSE_PASSED, "recorded packet");
      send_dequeue(flow, passed.ll_sequence);
      wait_quiet();
      sanctioned = make_descriptor(flow, digest, 2000, 1000, 1'b1);
      send(sanctioned);
      send(make_descriptor(flow, digest, 10, 10, 1'b1));
      wait_quiet();
      expect_no_verdict(sanctioned, "held while another packet is in flight");

      // Empty the count
      wait_cycles(episode % 4);
      sent_cycle = cycle;
      send_dequeue(other_flow, other.ll_sequence);
      while (!seen_verdicts.exists(sanctioned.buffer_pointer) && cycle - sent_cycle < DRAIN_LIMIT) begin
        @(negedge clk_core);
      end
      if (!seen_verdicts.exists(sanctioned.buffer_pointer)) begin
        fail_check($sformatf("episode %0d: fence not released within %0d cycles of the event that empties the count",
                             episode, DRAIN_LIMIT));
      end
      wait_quiet();
      expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "released on the empty count");
    end
    write_register(SLICE_HOLD_LIMIT, 32'd10000);
    expect_register(SLICE_STATUS, 32'h0080_0000, "every fence free after the episodes");
  endtask

  // A write of HOLD_LIMIT restarts the epoch. The place of a lost event is dropped at the second
  // epoch end after its verdict, so a fence opened between the two ends drains on the count at
  // the second end, 8 units after a write of HOLD_LIMIT 4. Without the restart, the 2 units
  // counted before the write would bring that end to 6 units.
  task automatic epoch_restart();
    localparam int DRAIN_LIMIT = 100;
    bit [10:0] flow;
    bit [10:0] other_flow;
    bit [31:0] digest;
    descriptor_t passed;
    descriptor_t lost;
    descriptor_t sanctioned;
    int units;
    flow = slice_flow(43);
    other_flow = slice_flow(44);
    digest = 32'hE90C_0001;
    configure(flow, 1'b1, 0, 0, 100);
    configure(other_flow, 1'b0, 0, 0, 0);
    $display("stale_mark: a write of HOLD_LIMIT restarts the epoch");

    // Pass the recorded packet and send its event, then a packet whose event is lost
    write_register(SLICE_HOLD_LIMIT, 32'd10000);
    passed = make_descriptor(flow, digest, 10, 10, 1'b1);
    send(passed);
    expect_verdict(passed, 1'b0, CAUSE_PASSED, "recorded packet");
    send_dequeue(flow, passed.ll_sequence);
    lost = make_descriptor(other_flow, 32'h0DD1_0000, 100, 10, 1'b1);
    send(lost);
    expect_verdict(lost, 1'b0, CAUSE_NOT_PROTECTED, "packet whose event is lost");
    wait_quiet();

    // Count two units, write HOLD_LIMIT 4 and count five more
    repeat (2) begin
      tick_time();
      wait_cycles(8);
    end
    write_register(SLICE_HOLD_LIMIT, 32'd4);
    for (units = 1; units <= 5; units++) begin
      tick_time();
      wait_cycles(8);
    end

    // Fence a microflow whose recorded packet has left
    sanctioned = make_descriptor(flow, digest, 2000, 1000, 1'b1);
    send(sanctioned);
    send(make_descriptor(flow, digest, 10, 10, 1'b1));
    wait_quiet();
    expect_no_verdict(sanctioned, "held on the place of a lost event");

    // Hold through units 6 and 7, drain at unit 8
    for (; units <= 7; units++) begin
      tick_time();
      expect_no_release(DRAIN_LIMIT, $sformatf("unit %0d after the write of HOLD_LIMIT 4", units));
    end
    tick_time();
    for (int waited = 0; waited < DRAIN_LIMIT && !seen_verdicts.exists(sanctioned.buffer_pointer); waited++) begin
      @(negedge clk_core);
    end
    if (!seen_verdicts.exists(sanctioned.buffer_pointer)) begin
      fail_check($sformatf("fence not released within %0d cycles of the epoch end 8 units after the write of HOLD_LIMIT 4",
                           DRAIN_LIMIT));
    end
    wait_quiet();
    expect_verdict(sanctioned, 1'b1, CAUSE_RELEASED, "released when the place of the lost event is dropped");
    write_register(SLICE_HOLD_LIMIT, 32'd10000);
    expect_register(SLICE_STATUS, 32'h0080_0000, "fence free after the epoch end");
    expect_register(SLICE_TIMER_DRAINS, 32'd0, "no timer drain across the epoch ends");
  endtask

  task automatic test_busy_set();
    bit [10:0] fenced_flow;
    bit [10:0] busy_flow;
    bit [31:0] fenced_digest;
    bit [31:0] busy_digest;
    bit [7:0] set_index;
    descriptor_t passed;
    descriptor_t sanctioned;
    descriptor_t returning;
    bit [31:0] data;
    longint window_start;
    longint window_dispatched;
    longint release_cycle;
    fenced_flow = slice_flow(30);
    busy_flow = slice_flow(31);
    configure(fenced_flow, 1'b1, 10, 0, 10000);
    configure(busy_flow, 1'b0, 10, 0, 10000);
    set_index = 8'd77;
    fenced_digest = digest_for(fenced_flow, bench_salt, set_index, 14'h1A2B, 9'd5);
    busy_digest = digest_for(busy_flow, bench_salt, set_index, 14'h2C3D, 9'd6);

    // Pass s, then sanction s + 1
    $display("busy_set: fence in set %0d", set_index);
    passed = make_descriptor(fenced_flow, fenced_digest, 100, 1000, 1'b1);
    send(passed);
    expect_verdict(passed, 1'b0, CAUSE_PASSED, "busy_set: first packet");
    sanctioned = make_descriptor(fenced_flow, fenced_digest, 16000, 1000, 1'b1);
    send(sanctioned);
    wait_quiet();
    expect_no_verdict(sanctioned, "busy_set: sanction held");
    expect_register(SLICE_STATUS, 32'h007F_0100, "busy_set: one context, one held");

    // Look up the set in every issue slot from another flow
    stop_filling = 0;
    filling = 1;
    fork
      begin
        while (!stop_filling) begin
          while (dispatch_queue.size() < 4) begin
            send(make_descriptor(busy_flow, busy_digest, 64, 0, 1'b1));
          end
          @(negedge clk_core);
        end
        filling = 0;
      end
    join_none
    wait_cycles(100);
    window_start = cycle;
    window_dispatched = dispatched;

    // Drain, then watch the context free while the set stays busy
    $display("busy_set: drain while flow %0d looks up the set in every slot", busy_flow);
    post_dequeue(fenced_flow, passed.ll_sequence);
    wait_verdict(sanctioned);
    release_cycle = cycle;
    if (seen_verdicts[sanctioned.buffer_pointer].cause != CAUSE_RELEASED) begin
      fail_check($sformatf("busy_set: sanction left as %s", verdict_text(seen_verdicts[sanctioned.buffer_pointer])));
    end

    // Send s + 2 at the threshold into the busy set. A register access takes an issue slot, so
    // STATUS is read only after this verdict.
    while (cycle < release_cycle + 300) begin
      @(negedge clk_core);
    end
    returning = make_descriptor(fenced_flow, fenced_digest, 100, 10, 1'b1);
    expected_outcome[returning.buffer_pointer] = '{1'b0, CAUSE_PASSED,
                                                   "busy_set: packet at the threshold 300 cycles after the last release"};
    dispatch_queue.push_front(returning);
    wait_verdict(returning);
    wait_cycles(20);
    read_register(SLICE_STATUS, data);
    if (data != 32'h0080_0000) begin
      fail_check($sformatf("busy_set: STATUS 0x%08h while the other flow runs, %0d busy with %0d entries free, expected no busy context",
                           data, data[12:8], data[23:16]));
    end

    // Confirm that the other flow held every issue slot
    $display("busy_set: %0d descriptors dispatched in %0d cycles of the busy window", dispatched - window_dispatched,
             cycle - window_start);
    if ((dispatched - window_dispatched) * 2 < cycle - window_start - 8) begin
      fail_check("busy_set: the other flow did not look up the set in every issue slot");
    end
    stop_filling = 1;
    while (filling) begin
      @(negedge clk_core);
    end
    wait_quiet(SETTLE_CYCLES);
    expect_register(SLICE_STATUS, 32'h0080_0000, "busy_set: idle");
    finish_run();
  endtask

  // Round robin between drained fences while one microflow keeps sending
  task automatic test_starvation();
    bit [10:0] sender_flow;
    bit [10:0] quiet_flow;
    sender_flow = slice_flow(20);
    quiet_flow = slice_flow(21);
    configure(sender_flow, 1'b1, 100, 0, 1000);
    configure(quiet_flow, 1'b1, 100, 0, 1000);
    for (int order = 0; order < 2; order++) begin
      $display("starvation: episode %0d", order);
      starvation_episode(order == 0, sender_flow, 32'h57A0_0000 + order, quiet_flow, 32'h57B0_0000 + order);
    end
    finish_run();
  endtask

  // A drained fence's release against descriptors that take every freed output place
  task automatic test_places();
    bit [10:0] fenced_flow;
    bit [10:0] other_flow;
    descriptor_t sanctioned;
    int episode;
    int worst;
    fenced_flow = slice_flow(22);
    other_flow = slice_flow(23);
    configure(fenced_flow, 1'b1, 100, 0, 1000);
    configure(other_flow, 1'b0, 0, 0, 0);
    worst = 0;
    episode = 0;
    for (int credit_offset = 0; credit_offset < 4; credit_offset++) begin
      for (int send_offset = 0; send_offset < 5; send_offset++) begin
        longint drain_cycle;
        longint released_cycle;
        int burst;
        int fewest;
        int most;
        burst = (episode % 4 < 2) ? 6 + episode % 2 : 9 + episode % 2;

        // Fence one microflow with a single held descriptor
        fence_microflow(fenced_flow, 32'h91AC_0000 + episode, 0, sanctioned);
        wait_quiet();
        expect_no_verdict(sanctioned, "places: held");

        // Fill the output with credits withheld
        credits_paused = 1;
        for (int packet = 0; packet < burst; packet++) begin
          send(make_descriptor(other_flow, 32'h0E1E_0000, 64, 0, 1'b1));
        end
        wait_cycles(40);

        // One descriptor and one credit every four cycles
        credit_interval = 4;
        credit_phase = credit_offset;
        credits_paused = 0;
        drain_cycle = -1;
        released_cycle = -1;
        fewest = 99;
        most = 0;
        for (int step = 0; step < 300; step++) begin
          @(negedge clk_core);
          if (send_offset == 4) begin
            while (dispatch_queue.size() < 2) begin
              send(make_descriptor(other_flow, 32'h0E1E_0000, 64, 0, 1'b1));
            end
          end else if (cycle % 4 == send_offset) begin
            send(make_descriptor(other_flow, 32'h0E1E_0000, 64, 0, 1'b1));
          end
          if (step == 60) begin
            post_dequeue(fenced_flow, sequence_counter[fenced_flow]);
            drain_cycle = cycle;
          end
          if (step >= 20 && step < 60) begin
            int outstanding;
            outstanding = int'(credits_returned - verdicts_seen - 1);
            fewest = (outstanding < fewest) ? outstanding : fewest;
            most = (outstanding > most) ? outstanding : most;
          end
          if (released_cycle < 0 && seen_verdicts.exists(sanctioned.buffer_pointer)) begin
            released_cycle = cycle;
          end
        end
        $display("places: credit offset %0d, send offset %0d, burst %0d, %0d to %0d verdicts owed, release %0d cycles after the drain",
                 credit_offset, send_offset, burst, fewest, most,
                 (released_cycle < 0) ? -1 : released_cycle - drain_cycle);
        if (released_cycle < 0 || released_cycle - drain_cycle > PLACES_BOUND) begin
          fail_check($sformatf("drained fence with one held descriptor not released within %0d cycles while another microflow took the output places (pipeline model: output places)",
                               PLACES_BOUND));
        end else if (released_cycle - drain_cycle > worst) begin
          worst = int'(released_cycle - drain_cycle);
        end

        // Return to full credit
        credit_interval = 0;
        wait_quiet(SETTLE_CYCLES);
        expect_register(SLICE_STATUS, 32'h0080_0000, "places: fence free after the episode");
        episode++;
      end
    end
    $display("places: slowest release %0d cycles after its drain", worst);
    finish_run();
  endtask

  // Issue three descriptors back to back from an idle slice, and check the slots they took
  task automatic send_back_to_back(descriptor_t first, descriptor_t second, descriptor_t third, string what);
    longint base;
    wait_quiet();
    base = dispatched;
    send(first);
    send(second);
    send(third);
    wait_quiet();
    if (!issue_cycle.exists(base + 2) || issue_cycle[base + 1] - issue_cycle[base] != 2
        || issue_cycle[base + 2] - issue_cycle[base + 1] != 2) begin
      fail_check($sformatf("%s: the three descriptors did not issue two cycles apart", what));
    end
  endtask

  function automatic int ways_holding(bit [7:0] set_index, bit [13:0] tag, bit [31:0] words [8]);
    int count;
    count = 0;
    for (int way = 0; way < 4; way++) begin
      entry_t entry;
      entry = entry_t'({words[2 * way + 1], words[2 * way]});
      count += (entry.valid && entry.tag == tag);
    end
    return count;
  endfunction

  // Allocation forwarding and the S4-to-S3 overlay, issued two cycles apart
  task automatic test_forward();
    bit [10:0] flow;
    bit [10:0] overlay_flow;
    descriptor_t first;
    descriptor_t second;
    descriptor_t third;
    flow = slice_flow(24);
    overlay_flow = slice_flow(25);
    configure(flow, 1'b1, 100, 0, 1000);
    configure(overlay_flow, 1'b1, 1000, 0, 65535);

    // A sanction two cycles behind a sanction joins its fence
    $display("forward: sanctions at t + 2 and t + 4");
    for (int episode = 0; episode < 8; episode++) begin
      bit [31:0] digest;
      bit [7:0] set_index;
      bit third_held;
      digest = digest_for(flow, bench_salt, 8'(64 + episode), 14'(16'h1200 + episode), 9'(episode));
      set_index = 8'(64 + episode);
      if (episode >= 4) begin
        send(make_descriptor(flow, digest, 100, 10, 1'b1));
      end
      first = make_descriptor(flow, digest, (episode >= 4) ? 100 : 16383, (episode >= 4) ? 10 : 8000, 1'b1);
      second = make_descriptor(flow, digest, 16383, 8000, 1'b1);
      case (episode % 4)
        0: third = make_descriptor(flow, digest, 16383, 8000, 1'b1);
        1: third = make_descriptor(flow, digest, 100, 200, 1'b1);
        2: third = make_descriptor(flow, digest, 100, 200, 1'b0);
        default: third = make_descriptor(flow, digest, 1, 101, 1'b1);
      endcase
      send_back_to_back(first, second, third, "forward");
      expect_verdict(first, 1'b0, CAUSE_PASSED, "forward: first of the microflow");
      expect_no_verdict(second, "forward: sanction with a free context");
      expect_no_verdict(third, "forward: sanction two cycles behind joins the new fence");
      expect_register(SLICE_STATUS, 32'h0080_0000 - 32'h0002_0000 + 32'h0000_0100, "forward: one context, two held");
      check_register(SLICE_STATUS);
      for (int way = 0; way < 4; way++) begin
        check_entry(way, set_index);
      end
      send_dequeue(flow, first.ll_sequence);
      wait_quiet(SETTLE_CYCLES);
      expect_verdict(second, 1'b1, CAUSE_RELEASED, "forward: released");
      expect_verdict(third, 1'b1, CAUSE_RELEASED, "forward: released after it");
      expect_register(SLICE_STATUS, 32'h0080_0000, "forward: context free");
    end

    // Two new microflows of one set, the second hit two cycles later, with zero to four ways in use
    $display("forward: overlay of new entries");
    for (int episode = 0; episode < 10; episode++) begin
      bit [7:0] set_index;
      bit [31:0] words [8];
      bit [31:0] x_digest;
      bit [31:0] y_digest;
      int filled;
      set_index = 8'(96 + episode);
      filled = episode % 5;
      for (int way = 0; way < filled; way++) begin
        send(make_descriptor(overlay_flow, digest_for(overlay_flow, bench_salt, set_index, 14'(16'h0100 + way), 9'(way)),
                             1000 * (way + 1), 1024, 1'b1));
      end
      x_digest = digest_for(overlay_flow, bench_salt, set_index, 14'(16'h0200 + episode), 9'(episode + 7));
      y_digest = digest_for(overlay_flow, bench_salt, set_index, 14'(16'h0300 + episode), 9'(episode + 9));
      first = make_descriptor(overlay_flow, x_digest, (episode % 2) ? 16383 : 60000 * 1024 / 4096, 4096, 1'b1);
      second = make_descriptor(overlay_flow, y_digest, 50000 * 1024 / 4096, 4096, 1'b1);
      third = make_descriptor(overlay_flow, y_digest, 64, 16, 1'b1);
      send_back_to_back(first, second, third, "overlay");
      expect_verdict(third, 1'b0, CAUSE_PASSED, "overlay: second packet of the new microflow");
      for (int way = 0; way < 4; way++) begin
        check_entry(way, set_index);
        read_register(12'({2'(way), set_index, 1'b0}), words[2 * way]);
        read_register(12'({2'(way), set_index, 1'b1}), words[2 * way + 1]);
      end
      if (ways_holding(set_index, hash_tag(overlay_flow, y_digest, bench_salt), words) != 1
          || ways_holding(set_index, hash_tag(overlay_flow, x_digest, bench_salt), words) != 1) begin
        fail_check($sformatf("overlay with %0d ways in use: X in %0d ways, Y in %0d ways, expected one each",
                             filled, ways_holding(set_index, hash_tag(overlay_flow, x_digest, bench_salt), words),
                             ways_holding(set_index, hash_tag(overlay_flow, y_digest, bench_salt), words)));
      end
    end
    finish_run();
  endtask

  // Run one test
  initial begin
    rst_core_n = 1'b0;
    in_reset = 1;
    monitor_on = 0;
    cycle = 0;
    reset_cycle = 0;
    dispatch_valid = 1'b0;
    dispatch_descriptor = '0;
    dispatch_config = '0;
    dispatch_stamp = '0;
    time_now = '0;
    verdict_credit = 1'b0;
    dequeue_valid = 1'b0;
    dequeue_flow = '0;
    dequeue_sequence = '0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_address = '0;
    access_write_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    time_absolute = 0;
    ticks = 0;
    time_step = 0;
    time_count = 0;
    credit_percent = 100;
    credit_interval = 0;
    credit_phase = 0;
    credits_paused = 0;
    next_pointer = 20'h00100;
    dispatched = 0;
    verdicts_seen = 0;
    releases_seen = 0;
    events_seen = 0;
    sanctions_seen = 0;
    collisions_seen = 0;
    dequeues_sent = 0;
    queue_manager_on = 0;
    queue_delay_min = 16;
    queue_delay_max = 64;
    queue_manager_next = 0;
    keep_history = 0;
    failures = 0;
    verbose = $test$plusargs("verbose");
    watchdog_cycles = 200000;
    foreach (configuration[flow]) begin
      configuration[flow] = '0;
      sequence_counter[flow] = 16'(flow * 977);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($urandom(32'h51CE));
    $display("%s: start, clock period %0.3f ns", test_name, period_ns);
    if (test_name == "aging") begin
      watchdog_cycles = 140000;
    end
    if (test_name == "registers") begin
      keep_history = 1;
    end

    reset_slice();
    case (test_name)
      "workload": test_workload();
      "table": test_table();
      "loop": test_loop();
      "fence": test_fence();
      "timer": test_timer();
      "reserve": test_reserve();
      "aging": test_aging();
      "registers": test_registers();
      "starvation": test_starvation();
      "places": test_places();
      "forward": test_forward();
      "busy_set": test_busy_set();
      "held_mark": begin
        held_mark();
        finish_run();
      end
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    // Run a second test on a slice reset again, which keeps the runs within the bench's limit
    if ($value$plusargs("then=%s", then_name)) begin
      $display("%s: finished after %0d cycles, %s follows", test_name, cycle, then_name);
      test_name = then_name;
      reset_slice();
      case (then_name)
        "stale_mark": test_stale_mark();
        default: fail_now($sformatf("unknown test %s", then_name));
      endcase
    end
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d expectations failed, first reported above", test_name, failures);
    end else begin
      $display("%s: passed after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
