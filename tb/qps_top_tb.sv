// Queue-protection engine top testbench

module qps_top_tb;

  import qps_model_pkg::*;
  import qps_top_engine_pkg::*;

  localparam int INIT_SLACK = 64;
  localparam int STOP_ERRORS = 40;
  localparam int REGISTER_TIMEOUT = 1500;
  localparam realtime REG_HALF_PERIOD = 5.0;
  localparam realtime REG_PHASE = 3.37;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Classifier side
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_desc = '0;

  // Queue-manager side
  logic qm_verdict_valid;
  logic qm_verdict_ready = 1'b0;
  logic [63:0] qm_verdict;
  logic qm_dequeue_valid = 1'b0;
  logic [10:0] qm_dequeue_flow = '0;
  logic [15:0] qm_dequeue_sequence = '0;

  // Register port
  logic reg_request = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;

  // Test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  qps_top dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_desc             (in_desc),
    .qm_verdict_valid    (qm_verdict_valid),
    .qm_verdict_ready    (qm_verdict_ready),
    .qm_verdict          (qm_verdict),
    .qm_dequeue_valid    (qm_dequeue_valid),
    .qm_dequeue_flow     (qm_dequeue_flow),
    .qm_dequeue_sequence (qm_dequeue_sequence),
    .clk_reg             (clk_reg),
    .rst_reg_n           (rst_reg_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Bench state
  string test_name = "workload";
  string then_name = "";
  realtime core_period = 1.111;
  longint edge_count = 0;
  longint watchdog_limit = 400000;
  bit finished = 1'b0;

  stimulus_t send_queue[$];
  stimulus_t offer;
  bit offering = 1'b0;
  longint hold_until_edge = 0;
  longint tracked_pointer[int];
  longint microflow_accept[int];
  int gap_percent = 0;
  bit producer_on = 1'b0;
  int producer_next_slice = 0;
  int producer_pool[SLICES][$];

  int ready_mode = 1;
  int ready_percent = 100;
  bit auto_dequeue = 1'b0;
  int dequeue_delay_low = 20;
  int dequeue_delay_high = 120;
  bit [10:0] manual_flow[$];
  bit [15:0] manual_sequence[$];
  longint dequeue_sent = 0;

  // Reset tracking
  int core_reset_edges = 0;
  longint core_release_edges = 0;
  bit core_initializing = 1'b1;
  bit core_reset_acted = 1'b0;
  longint ready_rise_edge = 0;
  realtime core_reset_time = 0;
  int reg_reset_edges = 0;
  bit reg_reset_acted = 1'b0;
  longint first_release_edge = -1;
  longint last_release_edge = -1;

  // Protocol monitors
  bit verdict_stalled = 1'b0;
  bit [63:0] stalled_verdict = '0;
  bit reg_request_before = 1'b0;
  bit reg_acknowledge_before = 1'b0;
  longint reg_request_cycle = 0;
  bit reg_aborted = 1'b0;

  longint config_first_request = 0;

  // Configuration commits waiting for the acknowledge
  bit [15:0] commit_address[$];
  bit [31:0] commit_data[$];
  realtime commit_time[$];
  bit reg_completed = 1'b0;

  // Measurement windows
  bit window_on = 1'b0;
  longint window_edges = 0;
  longint window_accepts = 0;
  longint stalled_edges = 0;

  // Slices of the verdicts taken while the merge order is recorded
  bit merge_capture = 1'b0;
  int merge_order[$];

  // Verdicts and dequeue events kept for the passed-event run
  bit keep_verdicts = 1'b0;
  bit [63:0] verdict_of[int];
  longint verdict_edge[int];
  bit [10:0] last_event_flow = '0;
  bit [15:0] last_event_sequence = '0;
  longint last_event_edge = -1;

  // Release hook for the reserve run
  bit [10:0] watch_flow = '0;
  bit watch_on = 1'b0;
  longint watch_earliest_edge = 0;
  longint watch_releases = 0;

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(REG_PHASE);
        forever begin
          clk_reg = ~clk_reg;
          #(REG_HALF_PERIOD);
        end
      end
    join_none
  end

  // Finish with the verdict line
  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary: %0d accepted, %0d delivered, %0d held, %0d dequeue events, %0d cycles",
             accepted_count, delivered_count, held_count, dequeue_sent, edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  function automatic bit maps_to(stimulus_t d, int s, int set);
    if (int'(d.fields.service_flow[1:0]) != s) begin
      return 1'b0;
    end
    return int'(hash_set(d.fields.service_flow, d.fields.digest, model.slices[s].salt)) == set;
  endfunction

  function automatic bit queued_to_set(int s, int set);
    if (offering && maps_to(offer, s, set)) begin
      return 1'b1;
    end
    foreach (send_queue[i]) begin
      if (maps_to(send_queue[i], s, set)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Hold an event back until its effect on every fence is certain
  function automatic bit dequeue_allowed(bit [10:0] flow, bit [15:0] sequence_number);
    int s;
    int set;
    bit allowed;
    if (flow_wild[flow]) begin
      return 1'b1;
    end
    if (edge_count < last_allocation[flow] + SAFE_MARGIN) begin
      return 1'b0;
    end
    s = int'(flow[1:0]);
    allowed = 1'b1;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      if (drains_context(s, c, flow, sequence_number)) begin
        set = int'(model.slices[s].contexts[c].set_index);
        if (!ctx_closing[s][c]) begin
          ctx_closing[s][c] = 1'b1;
          ctx_close_cycle[s][c] = edge_count;
          set_block[s][set]++;
        end
        if (edge_count < ctx_close_cycle[s][c] + SAFE_MARGIN ||
            edge_count < set_last_accept[s][set] + SAFE_MARGIN || queued_to_set(s, set)) begin
          allowed = 1'b0;
        end
      end
    end
    return allowed;
  endfunction

  task automatic send_dequeue_now(bit [10:0] flow, bit [15:0] sequence_number);
    qm_dequeue_valid <= 1'b1;
    qm_dequeue_flow <= flow;
    qm_dequeue_sequence <= sequence_number;
    last_event_flow = flow;
    last_event_sequence = sequence_number;
    last_event_edge = edge_count;
    model.slices[flow[1:0]].dequeue(flow, sequence_number);
    dequeue_sent++;
  endtask

  // Queue manager: dequeue one low-latency packet at most per cycle
  task automatic drive_dequeue();
    int flow;
    int tries;
    qm_dequeue_valid <= 1'b0;
    if (core_initializing || core_reset_edges > 0) begin
      return;
    end
    if (manual_flow.size() > 0) begin
      if (dequeue_allowed(manual_flow[0], manual_sequence[0])) begin
        send_dequeue_now(manual_flow.pop_front(), manual_sequence.pop_front());
      end
      return;
    end
    if (!auto_dequeue) begin
      return;
    end
    tries = (ll_active.size() < 6) ? ll_active.size() : 6;
    for (int i = 0; i < tries; i++) begin
      flow = ll_active.pop_front();
      if (ll_sequence[flow].size() == 0) begin
        ll_listed[flow] = 1'b0;
        continue;
      end
      ll_active.push_back(flow);
      if (flow_withheld[flow] || ll_ready[flow][0] > edge_count) begin
        continue;
      end
      if (dequeue_allowed(11'(flow), ll_sequence[flow][0])) begin
        send_dequeue_now(11'(flow), ll_sequence[flow][0]);
        void'(ll_sequence[flow].pop_front());
        void'(ll_ready[flow].pop_front());
        return;
      end
    end
  endtask

  // Producer for sustained traffic, spread evenly over the slices
  task automatic produce();
    int s;
    int id;
    if (!producer_on || send_queue.size() >= 2) begin
      return;
    end
    for (int attempt = 0; attempt < SLICES; attempt++) begin
      s = producer_next_slice;
      producer_next_slice = (producer_next_slice + 1) % SLICES;
      if (producer_pool[s].size() == 0) begin
        continue;
      end
      for (int tries = 0; tries < 8; tries++) begin
        id = producer_pool[s][$urandom_range(producer_pool[s].size() - 1)];
        if (set_block[s][mf_set[id]] == 0) begin
          send_queue.push_back(make_descriptor(id, -1, -1, -1));
          return;
        end
      end
    end
  endtask

  task automatic record_lost(stimulus_t d);
    expectation_t e;
    e.expected = make_verdict(d.fields, 1'b0, CAUSE_PASSED);
    e.alternative = '0;
    e.has_alternative = 1'b0;
    e.wild = 1'b0;
    e.held = 1'b0;
    e.may_lose = 1'b1;
    e.slice = int'(d.fields.service_flow[1:0]);
    e.microflow = d.microflow;
    e.context_index = -1;
    e.accept_cycle = edge_count;
    e.flow = d.fields.service_flow;
    pending[int'(d.fields.buffer_pointer)] = e;
    accepted_count++;
  endtask

  // Everything that happens at one core edge
  task automatic core_step();
    bit low_latency_entry;
    bit accepted;
    bit [63:0] verdict;
    now_cycle = edge_count;
    follow_time(edge_count);

    // Commit configuration words once their acknowledge has been seen
    while (commit_address.size() > 0 && commit_time[0] < $realtime) begin
      model.register_write(commit_address[0], commit_data[0]);
      cfg_pending[commit_address[0][11:1]] = 1'b0;
      cfg_window[commit_address[0][11:1]] = 1'b0;
      void'(commit_address.pop_front());
      void'(commit_data.pop_front());
      void'(commit_time.pop_front());
    end

    // Track the core reset
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        model_core_reset();
        core_initializing = 1'b1;
        core_release_edges = 0;
        core_reset_time = $realtime;
        verdict_stalled = 1'b0;
      end
      if (core_reset_edges >= 5) begin
        core_reset_acted = 1'b1;
        if (in_ready !== 1'b0) begin
          fail("in_ready is not low while the core is in reset");
        end
        if (qm_verdict_valid !== 1'b0) begin
          fail("qm_verdict_valid is not low while the core is in reset");
        end
      end
    end else begin
      if (core_reset_edges > 0) begin
        last_release_edge = edge_count;
        if (first_release_edge < 0) begin
          first_release_edge = edge_count;
        end
      end
      core_reset_edges = 0;
    end

    // Check that control outputs are known once reset has acted
    if (core_reset_acted && ($isunknown(in_ready) || $isunknown(qm_verdict_valid))) begin
      fail("in_ready or qm_verdict_valid is unknown after reset");
    end

    // Follow initialization after the release
    if (rst_core_n && core_initializing) begin
      core_release_edges++;
      if (qm_verdict_valid === 1'b1) begin
        fail("qm_verdict_valid is high during initialization");
      end
      if (in_ready === 1'b1) begin
        if (core_release_edges < TOP_INITIALIZATION_CYCLES) begin
          fail($sformatf("in_ready rose %0d cycles after reset, before initialization could end",
                         core_release_edges));
        end
        core_initializing = 1'b0;
        ready_rise_edge = edge_count;
        anchor_time(edge_count, 0, 900);
        forget_lost();
      end else if (core_release_edges > TOP_INITIALIZATION_CYCLES + INIT_SLACK) begin
        fail("in_ready did not rise after initialization");
        core_initializing = 1'b0;
      end
    end

    // Check that a stalled verdict is held
    if (verdict_stalled && core_reset_edges == 0) begin
      if (qm_verdict_valid !== 1'b1 || qm_verdict !== stalled_verdict) begin
        fail("qm_verdict changed or was withdrawn while qm_verdict_ready was low");
      end
    end

    // Take a descriptor
    accepted = 1'b0;
    if (in_valid && in_ready === 1'b1) begin
      accepted = 1'b1;
      microflow_accept[offer.microflow] = edge_count;
      if (tracked_pointer.exists(int'(offer.fields.buffer_pointer))) begin
        tracked_pointer[int'(offer.fields.buffer_pointer)] = edge_count;
      end
      if (core_reset_edges > 0 || core_initializing) begin
        record_lost(offer);
      end else begin
        model_accept(offer, edge_count);
      end
      if (window_on) begin
        window_accepts++;
      end
    end
    if (window_on) begin
      window_edges++;
    end

    // Take a verdict
    // The outputs are undefined until the first core reset has acted, and a gate-level run starts
    // its registers at random, so verdicts before then are not taken.
    verdict_stalled = 1'b0;
    if (qm_verdict_valid === 1'b1 && core_reset_acted) begin
      verdict = qm_verdict;
      if (qm_verdict_ready) begin
        check_verdict(verdict, edge_count, low_latency_entry);
        if (keep_verdicts) begin
          verdict_of[int'(verdict[63:44])] = verdict;
          verdict_edge[int'(verdict[63:44])] = edge_count;
        end
        if (merge_capture) begin
          merge_order.push_back(int'(verdict[20:19]));
        end
        if (watch_on && verdict[29:19] == watch_flow && verdict[1:0] == 2'd2) begin
          watch_releases++;
          if (edge_count < watch_earliest_edge) begin
            fail($sformatf("flow %0d released at cycle %0d, before its hold timer could expire",
                           watch_flow, edge_count));
          end
        end
        if (low_latency_entry && !core_initializing) begin
          ll_push(verdict[29:19], verdict[18:3],
                  edge_count + $urandom_range(dequeue_delay_high, dequeue_delay_low));
        end
      end else if (core_reset_edges == 0) begin
        verdict_stalled = 1'b1;
        stalled_verdict = verdict;
        stalled_edges++;
      end
    end

    // Drive the queue manager and the classifier
    drive_dequeue();
    produce();
    if (!in_valid || accepted) begin
      if (send_queue.size() > 0 && edge_count >= hold_until_edge &&
          (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        offer = send_queue.pop_front();
        offering = 1'b1;
        in_valid <= 1'b1;
        in_desc <= descriptor_word(offer);
      end else begin
        offering = 1'b0;
        in_valid <= 1'b0;
        in_desc <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
    case (ready_mode)
      0: qm_verdict_ready <= 1'b0;
      1: qm_verdict_ready <= 1'b1;
      default: qm_verdict_ready <= ($urandom_range(99) < ready_percent);
    endcase

    // Stop a run that hangs or fails badly
    edge_count++;
    if (edge_count > watchdog_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
      finish_bench();
    end
    if (error_count >= STOP_ERRORS) begin
      finish_bench();
    end
  endtask

  always @(posedge clk_core) begin
    core_step();
  end

  // Register-port monitor
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 4) begin
        reg_reset_acted = 1'b1;
        if (reg_acknowledge !== 1'b0) begin
          fail("reg_acknowledge is not low while the register side is in reset");
        end
      end
    end else begin
      reg_reset_edges = 0;
    end
    if (reg_reset_acted && $isunknown(reg_acknowledge)) begin
      fail("reg_acknowledge is unknown after reset");
    end
    if (rst_reg_n && reg_reset_acted) begin
      if (reg_acknowledge === 1'b1 && !reg_acknowledge_before && !reg_request_before) begin
        fail("reg_acknowledge rose without a request");
      end
      if (reg_acknowledge === 1'b0 && reg_acknowledge_before && reg_request_before) begin
        fail("reg_acknowledge fell while the request was still high");
      end
      if (reg_acknowledge === 1'b1 && !reg_acknowledge_before && core_initializing &&
          $realtime > core_reset_time + 40.0) begin
        fail("reg_acknowledge rose while the core was in reset or initializing");
      end
    end
    reg_request_before = reg_request;
    reg_acknowledge_before = (reg_acknowledge === 1'b1);
  end

  // Keep the procedures in a class so that Verilator compiles each once instead of inlining it
  // at every call, which made the bench too large to compile.
  class bench_procedures;

    // One four-phase access; gives up when the register reset is asserted
    task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
      int waited;
      read_data = '0;
      reg_aborted = 1'b0;
      reg_completed = 1'b0;
      @(posedge clk_reg);
      reg_request <= 1'b1;
      reg_write <= write;
      reg_address <= address;
      reg_write_data <= data;
      reg_request_cycle = edge_count;
      waited = 0;
      forever begin
        @(posedge clk_reg);
        if (!rst_reg_n) begin
          reg_aborted = 1'b1;
          reg_request <= 1'b0;
          return;
        end
        if (reg_acknowledge === 1'b1) begin
          break;
        end
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          fail($sformatf("register access to 0x%04h got no acknowledge", address));
          reg_request <= 1'b0;
          return;
        end
      end
      read_data = reg_read_data;
      reg_completed = 1'b1;
      reg_request <= 1'b0;
      waited = 0;
      forever begin
        @(posedge clk_reg);
        if (reg_acknowledge !== 1'b1 || !rst_reg_n) begin
          break;
        end
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          fail($sformatf("reg_acknowledge for 0x%04h stayed high", address));
          return;
        end
      end
    endtask

    // Write a register; the model takes it at the acknowledge, a CONFIG_B at the next core edge
    task automatic reg_write_word(bit [15:0] address, bit [31:0] data);
      bit [31:0] ignored;
      reg_access(1'b1, address, data, ignored);
      if (!reg_completed) begin
        return;
      end
      if (address < 16'h1000 && address[0]) begin
        commit_address.push_back(address);
        commit_data.push_back(data);
        commit_time.push_back($realtime);
      end else begin
        model.register_write(address, data);
      end
    endtask

    task automatic reg_read_word(bit [15:0] address, output bit [31:0] data);
      reg_access(1'b0, address, '0, data);
    endtask

    task automatic expect_register(bit [15:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read_word(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, address, data,
                       expected));
      end
    endtask

    // Write a configuration word; inside a window the lookups may see either word
    task automatic write_config(bit [10:0] flow, bit enable, int threshold, int aging, int critical,
                                bit window = 1'b0);
      new_config[flow] = {enable, 10'(threshold), 12'(aging), 16'(critical)};
      cfg_window[flow] = window;
      cfg_pending[flow] = 1'b1;
      if (window) begin
        wait_cycles(10);
      end
      reg_write_word(16'(2 * flow), {4'b0, 12'(aging), 16'(critical)});
      config_first_request = reg_request_cycle;
      reg_write_word(16'(2 * flow + 1), {enable, 21'b0, 10'(threshold)});
    endtask

    // Compare a register with the model once the read is done
    task automatic expect_model_register(bit [15:0] address, string what);
      bit [31:0] data;
      bit [31:0] expected;
      reg_read_word(address, data);

      // Judge a slice's timer drains against the model's possible and certain knowledge
      if (address >= 16'h4000 && address < 16'h8000 && address[11:0] inside {12'h800, 12'h804}) begin
        model.slices[address[13:12]].check_register(address[11:0], data);
        if (model.slices[address[13:12]].error != "") begin
          fail($sformatf("%s: %s", what, model.slices[address[13:12]].error));
          model.slices[address[13:12]].error = "";
        end
        return;
      end
      expected = model.register_read(address);
      if (data !== expected) begin
        fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, address, data,
                       expected));
      end
    endtask

    task automatic expect_config(bit [10:0] flow, string what);
      expect_model_register(16'(2 * flow), what);
      expect_model_register(16'(2 * flow + 1), what);
    endtask

    function automatic bit [15:0] slice_address(int s, int offset);
      return 16'(16'h4000 + 16'h1000 * s + offset);
    endfunction

    task automatic read_entry(int s, int set, int way, output bit [63:0] entry);
      bit [31:0] low;
      bit [31:0] high;
      reg_read_word(slice_address(s, (way << 9) | (set << 1)), low);
      reg_read_word(slice_address(s, (way << 9) | (set << 1) | 1), high);
      entry = {high, low};
    endtask

    // Compare a flow-table entry with the model; the time only when the model knows it
    task automatic expect_entry(int s, int set, int way, string what);
      bit [63:0] entry;
      bit [63:0] expected;
      bit [63:0] mask;
      read_entry(s, set, way, entry);
      expected = entry_of(s, set, way);
      mask = time_suspect[s][set][way] ? ~64'h0000_0000_FFFF_0000 : '1;
      if (!expected[63]) begin
        mask = 64'h8000_0000_0000_0000;
      end
      if ((entry & mask) !== (expected & mask)) begin
        fail($sformatf("%s: slice %0d set %0d way %0d entry 0x%016h, expected 0x%016h", what, s,
                       set, way, entry, expected));
      end
    endtask

    task automatic expect_counters(bit [10:0] flow, string what);
      expect_model_register(16'(16'h1000 + flow), what);
    endtask

    task automatic expect_slice_status(int s, int busy, int free, bit timer, string what);
      expect_register(slice_address(s, 12'h800), {8'h00, 8'(free), 3'b000, 5'(busy), 7'h00, timer},
                      what);
    endtask

    // Waiting
    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_sent();
      int waited;
      waited = 0;
      while ((send_queue.size() > 0 || offering) && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited == 200000) begin
          fail("descriptors could not be sent");
          finish_bench();
        end
      end
    endtask

    // Count descriptors up to a pointer that are unsent or owe a verdict, except held ones whose
    // fence has not drained
    function automatic int waiting_verdicts(int last);
      int count;
      count = 0;
      if (offering && int'(offer.fields.buffer_pointer) <= last) begin
        count++;
      end
      foreach (send_queue[i]) begin
        if (int'(send_queue[i].fields.buffer_pointer) <= last) begin
          count++;
        end
      end
      foreach (pending[p]) begin
        if (p > last || pending[p].may_lose) begin
          continue;
        end
        if (pending[p].held) begin
          if (!model.slices[pending[p].slice].contexts[pending[p].context_index].drained) begin
            continue;
          end
        end
        if (pending[p].wild && flow_withheld[pending[p].flow]) begin
          continue;
        end
        count++;
      end
      return count;
    endfunction

    // Wait for every descriptor created so far; background traffic may go on
    task automatic wait_quiet(int limit);
      int waited;
      int last;
      last = int'(next_pointer) - 1;
      waited = 0;
      while (waiting_verdicts(last) > 0 && !finished) begin
        wait_cycles(8);
        waited += 8;
        if (waited > limit) begin
          fail($sformatf("%0d verdicts still missing after %0d cycles", waiting_verdicts(last),
                         limit));
          return;
        end
      end
      wait_cycles(64);
      if (!producer_on) begin
        for (int s = 0; s < SLICES; s++) begin
          model.slices[s].settle();
        end
      end
    endtask

    task automatic send(stimulus_t d);
      send_queue.push_back(d);
    endtask

    task automatic send_one(int id, int low_latency, int length, int delay);
      send_queue.push_back(make_descriptor(id, low_latency, length, delay));
    endtask

    task automatic dequeue(bit [10:0] flow, bit [15:0] sequence_number);
      manual_flow.push_back(flow);
      manual_sequence.push_back(sequence_number);
    endtask

    task automatic wait_dequeued();
      int waited;
      waited = 0;
      while (manual_flow.size() > 0 && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail("a dequeue event could not be sent");
          return;
        end
      end
    endtask

    // Wait for the next time unit, and a few cycles more so that every slice has seen it
    task automatic wait_time_unit();
      longint unit;
      unit = time_at(edge_count);
      while (time_at(edge_count) == unit && !finished) begin
        @(posedge clk_core);
      end
      wait_cycles(8);
    endtask

    // End the first epoch of the in-flight count early, with no low-latency packet of these slices
    // queued: HOLD_LIMIT 1 for the given number of time units, then the limit wanted. Each group of
    // writes lands between two increments, so the slices and the model see the same limit at each.
    task automatic shorten_epochs(int first_slice, int last_slice, int units, bit [15:0] limit);
      longint start;
      wait_time_unit();
      start = time_at(edge_count);
      for (int s = first_slice; s <= last_slice; s++) begin
        reg_write_word(slice_address(s, 12'h802), 32'd1);
      end
      if (time_at(edge_count) != start) begin
        fail("bench error: the writes of HOLD_LIMIT 1 met a time unit");
      end
      repeat (units) begin
        wait_time_unit();
      end
      for (int s = first_slice; s <= last_slice; s++) begin
        reg_write_word(slice_address(s, 12'h802), 32'(limit));
      end
      if (time_at(edge_count) != start + units) begin
        fail("bench error: the writes of HOLD_LIMIT met a time unit");
      end
      $display("cycle %0d: slices %0d to %0d ended %0d epochs early, HOLD_LIMIT %0d", edge_count, first_slice,
               last_slice, units, limit);
    endtask

    // Resets
    task automatic wait_core_ready();
      int waited;
      waited = 0;
      @(posedge clk_core);
      while ((core_initializing || !rst_core_n) && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail("core never left initialization");
          finish_bench();
        end
      end
    endtask

    task automatic pulse_core_reset(realtime width);
      #(0.231);
      rst_core_n = 1'b0;
      #(width);
      rst_core_n = 1'b1;
    endtask

    // Release rst_core_n an even or odd number of core cycles after the first release. The slices
    // count their issue slots from their own reset, so an odd offset moves every slot to the
    // other phase of the bench's cycle count.
    task automatic pulse_core_reset_phase(int phase);
      @(posedge clk_core);
      #(0.231);
      rst_core_n = 1'b0;
      repeat (8) @(posedge clk_core);
      #(0.231);
      if (((edge_count - first_release_edge) & 1) != phase) begin
        @(posedge clk_core);
        #(0.231);
      end
      rst_core_n = 1'b1;
    endtask

    task automatic pulse_reg_reset(realtime width);
      #(0.417);
      rst_reg_n = 1'b0;
      reg_request <= 1'b0;
      #(width);
      rst_reg_n = 1'b1;
    endtask

    // Measure acceptance over a window
    task automatic measure(int cycles, output longint accepts);
      window_accepts = 0;
      window_edges = 0;
      window_on = 1'b1;
      wait_cycles(cycles);
      window_on = 1'b0;
      accepts = window_accepts;
    endtask

    // Test procedures
    int next_tag[SLICES] = '{1, 1, 1, 1};
    int flow_sender[int];

    function automatic int new_microflow(bit [10:0] flow, int set, int kind = KIND_EXACT);
      int s;
      int tag;
      s = int'(flow[1:0]);
      tag = next_tag[s];
      next_tag[s]++;
      return add_microflow(flow, set, tag, kind);
    endfunction

    task automatic start_bench();
      model_init();
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      #(40.3);
      rst_reg_n = 1'b1;
      #(7.1);
      rst_core_n = 1'b1;
      wait_core_ready();
      $display("cycle %0d: initialization done, in_ready high", edge_count);
    endtask

    // Sustained pools: normal microflows, churn sets and optional aggressive ones
    task automatic build_pools(int first_k, int scored_flows, int unscored_flows, bit aggressive,
                               int critical);
      int aging_rates[8] = '{0, 1, 3, 10, 0, 2, 5, 0};
      bit [10:0] flow;
      int id;
      int k;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < scored_flows; i++) begin
          flow = 11'(4 * (first_k + i) + s);
          write_config(flow, 1'b1, 200, aging_rates[i % 8], critical);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < 13; set++) begin
          for (int j = 0; j < ((set == 12) ? 5 : 4); j++) begin
            k = first_k + int'($urandom_range(scored_flows + unscored_flows - 1));
            flow = 11'(4 * k + s);
            id = new_microflow(flow, set);
            set_profile(id, 90, 64, 1500, 0, 200);
            producer_pool[s].push_back(id);
            if (k < first_k + scored_flows && !flow_sender.exists(int'(flow))) begin
              flow_sender[int'(flow)] = id;
            end
          end
        end
        if (aggressive) begin
          for (int i = 0; i < 2; i++) begin
            flow = 11'(4 * (first_k + i) + s);
            id = new_microflow(flow, 20 + i);
            set_profile(id, 100, 1000, 1500, 400, 900);
            producer_pool[s].push_back(id);
            if (!flow_sender.exists(int'(flow))) begin
              id = new_microflow(flow, 24 + i);
              set_profile(id, 90, 64, 1500, 0, 200);
              producer_pool[s].push_back(id);
              flow_sender[int'(flow)] = id;
            end
          end
        end
      end
      $display("cycle %0d: %0d microflows over %0d service flows", edge_count, microflow_count,
               SLICES * (scored_flows + unscored_flows));
    endtask

    function automatic int wild_pending();
      int count;
      count = 0;
      foreach (pending[p]) begin
        if (pending[p].wild && !pending[p].may_lose) begin
          count++;
        end
      end
      return count;
    endfunction

    // Keep low-latency packets coming in every flow that still waits on a fence
    task automatic flush_fences(int rounds);
      bit waiting;
      for (int round = 0; round < rounds && !finished; round++) begin
        // Wait until every queued descriptor is accepted. The model opens a fence only at
        // acceptance, so a sanction still in the send queue would otherwise be left to its timer.
        wait_sent();
        waiting = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          for (int c = 0; c < FENCE_CONTEXTS; c++) begin
            if (model.slices[s].contexts[c].busy && !model.slices[s].contexts[c].drained) begin
              waiting = 1'b1;
              if (!ctx_closing[s][c] &&
                  flow_sender.exists(int'(model.slices[s].contexts[c].service_flow))) begin
                send_one(flow_sender[int'(model.slices[s].contexts[c].service_flow)], 1, 64, 0);
              end
            end
          end
        end
        foreach (flow_sender[f]) begin
          if (flow_wild[f] && wild_pending() > 0) begin
            waiting = 1'b1;
            send_one(flow_sender[f], 1, 64, 0);
          end
        end
        if (!waiting) begin
          return;
        end
        wait_cycles(250);
      end
    endtask

    // Every slice idle, counters and slice statistics as the model has them
    task automatic final_checks(bit timer_expected, bit lost_allowed);
      bit [31:0] data;
      for (int s = 0; s < SLICES; s++) begin
        expect_slice_status(s, 0, BUFFER_ENTRIES, timer_expected, "slice status after traffic");
        if (!timer_expected) begin
          expect_model_register(slice_address(s, 12'h803), "UNFENCED_SANCTIONS");
        end

        // A fence of an unpredicted microflow marks its entry, so its later redirects are not modelled
        if (!timer_expected && !slice_wild[s]) begin
          expect_model_register(slice_address(s, 12'h805), "STALE_REDIRECTS");
        end

        // Expect no reserve wait where the buffer never came near its reserve
        if (!slice_wild[s] && max_held[s] < BUFFER_ENTRIES - 16) begin
          expect_register(slice_address(s, 12'h806), 32'h0,
                          $sformatf("RESERVE_STALLS with at most %0d descriptors held", max_held[s]));
        end
      end
      if (!lost_allowed) begin
        expect_register(16'h3002, 32'h0, "LOST_EVENTS");
        expect_register(16'h3000, 32'h1, "top STATUS");
        for (int f = 0; f < SERVICE_FLOWS; f++) begin
          if (flow_counted[f] && !flow_wild[f]) begin
            expect_counters(11'(f), "counters after traffic");
          end
        end
      end
      void'(outstanding(1'b1));
    endtask

    // Read back a sample of flow-table entries
    task automatic sample_entries(int count);
      int s;
      int set;
      int way;
      for (int i = 0; i < count; i++) begin
        s = i % SLICES;
        set = int'($urandom_range(12));
        way = int'($urandom_range(3));
        if (!set_tainted[s][set] && set_block[s][set] == 0 && model.slices[s].fence_of(set, way) < 0) begin
          expect_entry(s, set, way, "table read-back");
        end
      end
    endtask

    // Run: sustained workload
    task automatic test_workload();
      longint accepts;
      int measured;
      build_pools(0, 8, 2, 1'b1, 8000);
      auto_dequeue = 1'b1;
      producer_on = 1'b1;
      wait_cycles(400);
      $display("cycle %0d: measuring acceptance over 20000 cycles", edge_count);
      measure(20000, accepts);
      producer_on = 1'b0;
      measured = int'((accepts * 1000) / 20000);
      $display("cycle %0d: %0d descriptors accepted in 20000 cycles", edge_count, accepts);
      $display("FIGURE descriptors_per_kcycle %0d", measured);
      if (measured < 990) begin
        fail($sformatf("acceptance %0d per 1000 cycles is below 990", measured));
      end
      flush_fences(40);
      wait_quiet(20000);
      sample_entries(24);
      final_checks(1'b0, 1'b0);
    endtask

    // Run: latency without contention, and the timebase
    task automatic test_latency();
      bit [63:0] entry;
      int ids[SLICES][4];
      int id;
      int target;
      int probe[2];
      int slice_walk[16] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};
      for (int s = 0; s < SLICES; s++) begin
        write_config(11'(4 + s), 1'b1, 100, 3, 60000);
        for (int i = 0; i < 3; i++) begin
          ids[s][i] = new_microflow(11'(4 + s), 30 + i);
        end
        ids[s][3] = new_microflow(11'(8 + s), 33);
      end

      // Walk the slices so that each one is served alone after every slice, the merge's last
      // winner included
      for (int i = 0; i < 48; i++) begin
        id = ids[slice_walk[i % 16]][(i / SLICES) % 4];
        send_one(id, (i % 7 == 3) ? 0 : 1, int'($urandom_range(1500, 64)), int'($urandom_range(300)));
        wait_quiet(200);
        wait_cycles(int'($urandom_range(9)));
      end
      $display("FIGURE latency_cycles %0d", largest_latency);
      if (largest_latency > 20) begin
        fail($sformatf("unfenced latency %0d cycles exceeds 20", largest_latency));
      end

      // Place probes on both sides of a time-unit boundary and read their stamps back
      target = int'(ready_rise_edge) + 900 * (int'((edge_count - ready_rise_edge) / 900) + 2);
      probe[0] = new_microflow(11'(5), 40);
      probe[1] = new_microflow(11'(6), 40);
      hold_until_edge = longint'(target - 2);
      send_one(probe[0], 1, 100, 10);
      send_one(probe[1], 1, 100, 10);
      tracked_pointer[int'(send_queue[0].fields.buffer_pointer)] = -1;
      tracked_pointer[int'(send_queue[1].fields.buffer_pointer)] = -1;
      wait_quiet(2500);
      hold_until_edge = 0;
      if (tracked_pointer[int'(next_pointer - 2)] != target - 1 ||
          tracked_pointer[int'(next_pointer - 1)] != target) begin
        fail($sformatf("timebase probes accepted at cycles %0d and %0d instead of %0d and %0d",
                       tracked_pointer[int'(next_pointer - 2)], tracked_pointer[int'(next_pointer - 1)],
                       target - 1, target));
      end
      $display("cycle %0d: probes at cycles %0d and %0d expect stamps %0d and %0d", edge_count,
               target - 1, target, stamp_at(target - 1), stamp_at(target));
      for (int i = 0; i < 2; i++) begin
        read_entry(i + 1, 40, 0, entry);
        if (entry[31:16] != stamp_at(target - 1 + i)) begin
          fail($sformatf("timebase: accepted %0d cycles after in_ready rose, stamped %0d, expected %0d",
                         target - 1 + i - ready_rise_edge, entry[31:16], stamp_at(target - 1 + i)));
        end
      end
      expect_entry(1, 40, 0, "stamp before a time-unit boundary");
      expect_entry(2, 40, 0, "stamp at a time-unit boundary");
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          expect_entry(s, 30, w, "latency run table read-back");
        end
      end
      // Send one microflow back to back so that its operations issue two cycles apart
      for (int burst = 0; burst < 6; burst++) begin
        id = ids[burst % SLICES][burst % 3];
        for (int i = 0; i < 6; i++) begin
          send_one(id, 1, int'($urandom_range(16000, 64)), int'($urandom_range(100)));
        end
        wait_quiet(500);
        expect_entry(burst % SLICES, 30 + burst % 3, way_of(id), "score after back-to-back descriptors");
      end

      $display("note: under a two-state simulator the unknown-value check of the control outputs cannot fire;");
      $display("note: their levels during reset and initialization are checked instead");
      final_checks(1'b0, 1'b0);
    endtask

    // Run: back-pressure from the queue manager
    task automatic test_backpressure();
      longint accepts;
      build_pools(0, 6, 2, 1'b0, 65535);
      producer_on = 1'b1;
      for (int round = 0; round < 3; round++) begin
        ready_mode = 1;
        wait_cycles(300);
        $display("cycle %0d: qm_verdict_ready low for 600 cycles", edge_count);
        ready_mode = 0;
        wait_cycles(300);
        measure(300, accepts);
        if (accepts != 0) begin
          fail($sformatf("%0d descriptors accepted while the pipeline should be full and stopped",
                         accepts));
        end
        if (qm_verdict_valid !== 1'b1) begin
          fail("no verdict offered while the pipeline should be full");
        end
        if (in_ready !== 1'b0) begin
          fail("in_ready still high with qm_verdict_ready held low");
        end
        $display("cycle %0d: %0d descriptors in the stopped pipeline", edge_count,
                 accepted_count - delivered_count);
        ready_mode = 2;
        ready_percent = 30 + 20 * round;
        wait_cycles(1500);
      end
      ready_mode = 1;
      producer_on = 1'b0;
      wait_quiet(5000);
      $display("cycle %0d: %0d verdict cycles stalled by back-pressure", edge_count, stalled_edges);
      sample_entries(16);

      // Merge order between backlogged slices
      for (int s = 0; s < SLICES; s++) begin
        merge_members.delete();
        merge_members.push_back(s);
        merge_members.push_back((s + 1) % SLICES);
        check_merge_order();
      end
      merge_members.delete();
      for (int s = 0; s < SLICES; s++) begin
        merge_members.push_back(s);
      end
      check_merge_order();
      final_checks(1'b0, 1'b0);
    endtask

    // Back up the given slices behind a stopped queue manager, then check that the merge serves
    // them round robin. Each verdict FIFO holds four when qm_verdict_ready rises, so the grants
    // stay strictly cyclic for 3n + 1 verdicts of n slices. The check starts at the fifth verdict,
    // which leaves room for every verdict already past the arbiter.
    int merge_members[$];
    int merge_microflow[SLICES] = '{-1, -1, -1, -1};

    task automatic check_merge_order();
      int count;
      int position;
      int expected;
      string members_text;
      count = merge_members.size();
      members_text = "";
      foreach (merge_members[m]) begin
        members_text = {members_text, $sformatf(" %0d", merge_members[m])};
        if (merge_microflow[merge_members[m]] < 0) begin
          merge_microflow[merge_members[m]] = new_microflow(11'(4 * 70 + merge_members[m]), 60);
        end
      end
      $display("cycle %0d: merge order of slices%s behind a stopped queue manager", edge_count,
               members_text);
      ready_mode = 0;
      wait_cycles(4);
      for (int i = 0; i < 16; i++) begin
        foreach (merge_members[m]) begin
          send_one(merge_microflow[merge_members[m]], i % 2, 100, 10);
        end
      end
      wait_cycles(400);
      merge_order.delete();
      merge_capture = 1'b1;
      ready_mode = 1;
      wait_quiet(3000);
      merge_capture = 1'b0;
      if (merge_order.size() < 3 * count + 1) begin
        fail($sformatf("merge order: only %0d verdicts recorded", merge_order.size()));
        return;
      end
      for (position = 4; position < 3 * count; position++) begin
        expected = -1;
        foreach (merge_members[m]) begin
          if (merge_members[m] == merge_order[position]) begin
            expected = merge_members[(m + 1) % count];
          end
        end
        if (merge_order[position + 1] != expected) begin
          fail($sformatf("merge order: verdict %0d came from slice %0d after slice %0d, expected slice %0d",
                         position + 1, merge_order[position + 1], merge_order[position], expected));
          return;
        end
      end
    endtask

    function automatic int way_of(int id);
      int s;
      s = mf_slice[id];
      for (int w = 0; w < WAYS; w++) begin
        if (entry_of(s, mf_set[id], w).valid && entry_of(s, mf_set[id], w).tag == 14'(mf_tag[id])) begin
          return w;
        end
      end
      return 0;
    endfunction

    function automatic int context_of(int id);
      int s;
      s = mf_slice[id];
      return model.slices[s].fence_of(mf_set[id], way_of(id));
    endfunction

    // Run: fence drain and in-order release
    task automatic test_fence();
      int first;
      int second;
      int stale;
      int ids[$];
      int unfenced;
      int untracked;
      int c;
      bit [15:0] recorded;
      stimulus_t d;

      // Fence one microflow and hold its later descriptors
      $display("cycle %0d: single fence in slice 1", edge_count);
      write_config(11'd5, 1'b1, 100, 0, 20000);
      first = new_microflow(11'd5, 10);
      second = new_microflow(11'd5, 11);
      for (int i = 0; i < 3; i++) begin
        send_one(first, 1, 16000, 50);
      end
      send_one(first, 1, 16000, 2000);
      for (int i = 0; i < 22; i++) begin
        send_one(first, (i % 10 == 4) ? 0 : 1, 1000, 50);
      end
      wait_quiet(2000);
      c = context_of(first);
      if (c < 0) begin
        fail("the model holds no fence for the sanctioned microflow");
        return;
      end
      recorded = model.slices[1].contexts[c].recorded;
      expect_slice_status(1, 1, BUFFER_ENTRIES - 23, 1'b0, "one fence holding 23 descriptors");
      wait_cycles(300);

      // An event before the recorded sequence must not drain it
      dequeue(11'd5, recorded - 16'd1);
      wait_dequeued();
      wait_cycles(300);
      expect_slice_status(1, 1, BUFFER_ENTRIES - 23, 1'b0, "fence after an earlier event");

      // Drain, and append three more while the list is released
      dequeue(11'd5, recorded);
      wait_dequeued();
      for (int i = 0; i < 3; i++) begin
        send_one(first, 1, 1000, 50);
      end
      wait_quiet(3000);
      expect_slice_status(1, 0, BUFFER_ENTRIES, 1'b0, "fence freed after its release");

      // Sanction again with no low-latency packet since, which the fence's mark redirects at once
      $display("cycle %0d: second sanction of the same microflow", edge_count);
      d = make_descriptor(first, 1, 16000, 2000);
      send(d);
      wait_quiet(2000);
      if (pending.exists(int'(d.fields.buffer_pointer))) begin
        fail("a sanction after a freed fence was not redirected at once");
      end
      expect_slice_status(1, 0, BUFFER_ENTRIES, 1'b0, "redirect after a freed fence takes no context");
      expect_model_register(slice_address(1, 12'h805), "STALE_REDIRECTS after a freed fence");
      expect_entry(1, 10, way_of(first), "entry marked by the redirect");

      // Pass one packet, then sanction; the next event of the flow drains the new fence
      send_one(first, 1, 100, 50);
      wait_quiet(2000);
      send_one(first, 1, 16000, 2000);
      send_one(second, 1, 100, 50);
      wait_quiet(2000);
      expect_slice_status(1, 1, BUFFER_ENTRIES - 1, 1'b0, "fence of a second sanction");
      dequeue(11'd5, flow_sequence[5] - 16'd1);
      wait_quiet(2000);

      // Redirect at once on a stale sequence
      $display("cycle %0d: stale sequence redirects", edge_count);
      stale = new_microflow(11'd5, 12);
      send_one(stale, 1, 100, 50);
      wait_quiet(500);
      for (int i = 0; i < 2; i++) begin
        d = make_descriptor(stale, 1, 16000, 2000);
        d.fields.ll_sequence = entry_of(1, 12, way_of(stale)).ll_sequence +
                               ((i == 0) ? 16'h8000 : 16'hC000);
        send(d);
      end
      wait_quiet(500);
      expect_entry(1, 12, way_of(stale), "entry after stale redirects");

      // Use every context, then sanction once more and miss into a fully fenced set
      $display("cycle %0d: all %0d fences in slice 2", edge_count, FENCE_CONTEXTS);
      write_config(11'd6, 1'b1, 100, 0, 20000);
      for (int i = 0; i < FENCE_CONTEXTS; i++) begin
        ids.push_back(new_microflow(11'd6, (i < 4) ? 40 : 37 + i));
        send_one(ids[i], 1, 16000, 50);
      end
      wait_quiet(1000);
      foreach (ids[i]) begin
        send_one(ids[i], 1, 16000, 2000);
      end
      wait_quiet(1000);
      expect_slice_status(2, FENCE_CONTEXTS, BUFFER_ENTRIES - FENCE_CONTEXTS, 1'b0, "every fence busy");
      unfenced = new_microflow(11'd6, 60);
      send_one(unfenced, 1, 16000, 50);
      send_one(unfenced, 1, 16000, 2000);
      untracked = new_microflow(11'd6, 40);
      send_one(untracked, 1, 100, 50);
      wait_quiet(1000);
      for (int w = 0; w < WAYS; w++) begin
        expect_entry(2, 40, w, "set with four fenced ways");
      end
      expect_entry(2, 60, way_of(unfenced), "entry of an unfenced sanction");
      expect_model_register(slice_address(2, 12'h803), "UNFENCED_SANCTIONS");

      // Drain them all with one event
      dequeue(11'd6, flow_sequence[6] - 16'd1);
      wait_quiet(2000);
      expect_slice_status(2, 0, BUFFER_ENTRIES, 1'b0, "every fence freed");

      // Sustained fencing with the queue manager's dequeue events
      $display("cycle %0d: sustained fencing over all slices", edge_count);
      build_pools(8, 4, 1, 1'b1, 8000);
      write_config(11'd63, 1'b1, 200, 0, 8000);
      for (int i = 0; i < 3; i++) begin
        ids.push_back(new_microflow(11'd63, 70 + i, KIND_WILD));
        if (i < 2) begin
          set_profile(ids[$], 100, 1000, 1500, 400, 900);
        end else begin
          set_profile(ids[$], 100, 64, 200, 0, 50);
          flow_sender[63] = ids[$];
        end
        producer_pool[3].push_back(ids[$]);
        producer_pool[3].push_back(ids[$]);
      end
      auto_dequeue = 1'b1;
      producer_on = 1'b1;
      wait_cycles(7000);
      producer_on = 1'b0;
      flush_fences(40);
      wait_quiet(20000);
      sample_entries(16);
      final_checks(1'b0, 1'b0);
    endtask

    // Run: every fence context and the whole hold buffer of every slice
    task automatic test_fill();
      fill_contexts(0);
      for (int held = BUFFER_ENTRIES - BUFFER_RESERVE - 4; held < BUFFER_ENTRIES - BUFFER_RESERVE - 1;
           held++) begin
        fill_buffer(held);
      end
      fill_contexts(1);
      expire_timers();
      final_checks(1'b0, 1'b0);
    endtask

    // Fence every context of every slice with three held descriptors each, sanction once more with
    // no context free, then drain each slice's contexts with one dequeue event
    task automatic fill_contexts(int round);
      int ids[SLICES][$];
      bit [10:0] flow[SLICES];
      $display("cycle %0d: all %0d contexts of every slice, round %0d", edge_count, FENCE_CONTEXTS,
               round);
      for (int s = 0; s < SLICES; s++) begin
        flow[s] = 11'(4 * (40 + round) + s);
        write_config(flow[s], 1'b1, 100, 0, 20000);
      end

      // Record a low-latency sequence for each microflow
      for (int i = 0; i <= FENCE_CONTEXTS; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          ids[s].push_back(new_microflow(flow[s], 100 + 20 * round + i));
          send_one(ids[s][i], 1, 16000, 50);
        end
      end
      wait_quiet(2000);

      // Sanction each microflow and hold two more behind it
      for (int i = 0; i < FENCE_CONTEXTS; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          send_one(ids[s][i], 1, 16383, 65535);
        end
      end
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < FENCE_CONTEXTS; i++) begin
          for (int s = 0; s < SLICES; s++) begin
            send_one(ids[s][i], j, 1000, 50);
          end
        end
      end
      wait_quiet(2000);
      for (int s = 0; s < SLICES; s++) begin
        expect_slice_status(s, FENCE_CONTEXTS, BUFFER_ENTRIES - 3 * FENCE_CONTEXTS, 1'b0,
                            "every context busy");
      end

      // Sanction once more with every context busy
      for (int s = 0; s < SLICES; s++) begin
        send_one(ids[s][FENCE_CONTEXTS], 1, 16383, 65535);
      end
      wait_quiet(1000);
      for (int s = 0; s < SLICES; s++) begin
        expect_model_register(slice_address(s, 12'h803), "UNFENCED_SANCTIONS with every context busy");
        expect_entry(s, 100 + 20 * round + FENCE_CONTEXTS, way_of(ids[s][FENCE_CONTEXTS]),
                     "entry of an unfenced sanction");
      end

      // Drain every context of a slice with one event
      for (int s = 0; s < SLICES; s++) begin
        dequeue(flow[s], flow_sequence[flow[s]] - 16'd1);
      end
      wait_dequeued();
      wait_quiet(4000);
      for (int s = 0; s < SLICES; s++) begin
        expect_slice_status(s, 0, BUFFER_ENTRIES, 1'b0, "every context freed");
      end
    endtask

    // Hold 121 to 123 descriptors behind one fence in every slice, then sanction a second
    // microflow that sends five descriptors back to back. Issue must stop with exactly the reserve
    // free, because a sanction in S4 and the descriptor in its lookup behind it count as holds in
    // flight when the next descriptor would issue.
    task automatic fill_buffer(int held);
      int first[SLICES];
      int second[SLICES];
      bit [10:0] first_flow[SLICES];
      bit [10:0] second_flow[SLICES];
      bit [15:0] recorded[SLICES];
      bit [31:0] stalls[SLICES];
      bit [31:0] data;
      int c;
      bit releasing;
      int waited;
      $display("cycle %0d: %0d descriptors held in every slice, then a sanction back to back",
               edge_count, held);
      for (int s = 0; s < SLICES; s++) begin
        first_flow[s] = 11'(4 * 50 + s);
        second_flow[s] = 11'(4 * 51 + s);
        write_config(first_flow[s], 1'b1, 100, 0, 20000);
        write_config(second_flow[s], 1'b1, 100, 0, 20000);
        first[s] = new_microflow(first_flow[s], 140);
        second[s] = new_microflow(second_flow[s], 141);
        send_one(first[s], 1, 16000, 50);
        send_one(second[s], 1, 16000, 50);
        reg_read_word(slice_address(s, 12'h806), stalls[s]);
      end
      wait_quiet(1000);

      // Fence the first microflow and fill the buffer behind it
      for (int s = 0; s < SLICES; s++) begin
        send_one(first[s], 1, 16383, 65535);
      end
      for (int i = 1; i < held; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          send_one(first[s], i % 3 == 0 ? 0 : 1, 64 + i, 50);
        end
      end
      wait_quiet(2000);
      for (int s = 0; s < SLICES; s++) begin
        expect_slice_status(s, 1, BUFFER_ENTRIES - held, 1'b0, "hold buffer before the sanction");
      end

      // Sanction the second microflow with four more right behind it
      for (int s = 0; s < SLICES; s++) begin
        send_one(second[s], 1, 16383, 65535);
        for (int i = 0; i < 4; i++) begin
          send_one(second[s], 1, 200 + i, 50);
        end
      end
      wait_sent();
      wait_cycles(300);
      for (int s = 0; s < SLICES; s++) begin
        expect_slice_status(s, 2, BUFFER_RESERVE, 1'b0, "hold buffer at its reserve");
        reg_read_word(slice_address(s, 12'h806), data);
        if (data[15:0] <= stalls[s][15:0]) begin
          fail($sformatf("slice %0d RESERVE_STALLS stayed at %0d while descriptors waited", s, data));
        end
      end

      // Release the first fence; the waiting descriptors then join the second
      for (int s = 0; s < SLICES; s++) begin
        c = context_of(first[s]);
        if (c < 0) begin
          fail($sformatf("slice %0d: the model holds no fence for the first microflow", s));
          return;
        end
        recorded[s] = model.slices[s].contexts[c].recorded;
        dequeue(first_flow[s], recorded[s]);
      end
      wait_dequeued();
      waited = 0;
      releasing = 1'b1;
      while (releasing && !finished) begin
        wait_cycles(16);
        waited += 16;
        releasing = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          c = context_of(first[s]);
          if (c >= 0 && model.slices[s].contexts[c].held.size() != 0) begin
            releasing = 1'b1;
          end
        end
        if (waited > 4000) begin
          fail("the first fence was not released");
          releasing = 1'b0;
        end
      end
      wait_cycles(100);
      for (int s = 0; s < SLICES; s++) begin
        c = context_of(second[s]);
        if (c < 0) begin
          fail($sformatf("slice %0d: the model holds no fence for the second microflow", s));
          return;
        end
        dequeue(second_flow[s], model.slices[s].contexts[c].recorded);
      end
      wait_dequeued();
      wait_quiet(4000);
      for (int s = 0; s < SLICES; s++) begin
        expect_slice_status(s, 0, BUFFER_ENTRIES, 1'b0, "hold buffer empty again");
      end
    endtask

    // Let a fence in every slice drain by its hold timer alone
    task automatic expire_timers();
      int ids[SLICES];
      bit [10:0] flow;
      $display("cycle %0d: hold timers of two units in every slice", edge_count);
      for (int s = 0; s < SLICES; s++) begin
        reg_write_word(slice_address(s, 12'h802), 32'd2);
        flow = 11'(4 * 52 + s);
        write_config(flow, 1'b1, 100, 0, 20000);
        ids[s] = new_microflow(flow, 142);
        send_one(ids[s], 1, 16000, 50);
      end
      wait_quiet(1000);
      for (int s = 0; s < SLICES; s++) begin
        send_one(ids[s], 1, 16383, 65535);
        for (int i = 0; i < 3; i++) begin
          send_one(ids[s], 1, 300, 50);
        end
      end

      // Wait past two time units, then for the releases
      wait_cycles(3 * 900);
      wait_quiet(2000);
      for (int s = 0; s < SLICES; s++) begin
        expect_model_register(slice_address(s, 12'h800), "STATUS after a timer drain");
        expect_model_register(slice_address(s, 12'h804), "TIMER_DRAINS after a timer drain");
        reg_write_word(slice_address(s, 12'h800), 32'h1);
        reg_write_word(slice_address(s, 12'h802), 32'd10000);
        expect_slice_status(s, 0, BUFFER_ENTRIES, 1'b0, "TIMER cleared");
      end
    endtask

    // Run: one fenced flow without dequeue events while the others run
    task automatic test_reserve();
      int held_flow_id;
      longint accepts;
      longint first_accept;
      bit [31:0] data;
      int low_run;
      bit stall_seen;
      build_pools(1, 4, 1, 1'b0, 65535);
      write_config(11'd0, 1'b1, 100, 0, 1000);
      reg_write_word(slice_address(0, 12'h802), 32'd4);
      held_flow_id = new_microflow(11'd0, 50, KIND_WILD);
      set_profile(held_flow_id, 100, 1000, 1500, 400, 900);
      for (int i = 0; i < 50; i++) begin
        producer_pool[0].push_back(held_flow_id);
      end
      flow_withheld[0] = 1'b1;
      auto_dequeue = 1'b1;

      // Bound every release by the first possible allocation plus all but one unit of the hold limit
      first_accept = edge_count + 1;
      watch_flow = 11'd0;
      watch_earliest_edge = first_accept + 900 * (4 - 1);
      watch_on = 1'b1;
      producer_on = 1'b1;
      window_accepts = 0;
      window_edges = 0;
      window_on = 1'b1;

      // Read the slice status once issue has stopped for the reserve
      stall_seen = 1'b0;
      low_run = 0;
      while (edge_count < first_accept + 2400 && !stall_seen) begin
        @(posedge clk_core);
        low_run = (in_ready === 1'b0) ? low_run + 1 : 0;
        if (low_run == 100) begin
          stall_seen = 1'b1;
          $display("cycle %0d: ingress stopped behind the hold-buffer reserve", edge_count);
          expect_slice_status(0, 1, 3, 1'b0, "slice status while issue waits for the reserve");
        end
      end
      if (!stall_seen) begin
        fail("the hold buffer never reached its reserve");
      end
      while (edge_count < first_accept + 9000) begin
        @(posedge clk_core);
      end
      window_on = 1'b0;
      accepts = window_accepts;
      producer_on = 1'b0;
      $display("cycle %0d: %0d descriptors accepted in %0d cycles with one fence withheld",
               edge_count, accepts, window_edges);
      $display("FIGURE reserve_descriptors_per_kcycle %0d", (accepts * 1000) / window_edges);
      if (watch_releases == 0) begin
        fail("the withheld fence was never released by its hold timer");
      end

      // Let the hold timer release what is left
      wait_quiet(20000);
      for (int i = 0; i < 100 && wild_pending() > 0; i++) begin
        wait_cycles(200);
      end
      if (wild_pending() > 0) begin
        fail($sformatf("%0d descriptors of the withheld flow never left", wild_pending()));
      end
      wait_cycles(100);
      reg_read_word(slice_address(0, 12'h804), data);
      if (data[15:0] == 0) begin
        fail("TIMER_DRAINS did not count the expired fence");
      end
      $display("cycle %0d: %0d timer drains", edge_count, data[15:0]);

      // Later sanctions of the withheld microflow find the mark of its drained fence
      reg_read_word(slice_address(0, 12'h805), data);
      if (data[15:0] == 0) begin
        fail("STALE_REDIRECTS did not count the sanctions after the timer drain");
      end
      $display("cycle %0d: %0d stale redirects", edge_count, data[15:0]);
      reg_read_word(slice_address(0, 12'h806), data);
      if (data[15:0] == 0) begin
        fail("RESERVE_STALLS did not count the wait");
      end
      $display("cycle %0d: %0d reserve stall cycles", edge_count, data[15:0]);
      expect_slice_status(0, 0, BUFFER_ENTRIES, 1'b1, "status after the timer drains");
      reg_write_word(slice_address(0, 12'h800), 32'h1);
      expect_slice_status(0, 0, BUFFER_ENTRIES, 1'b0, "TIMER cleared by writing 1");
      final_checks(1'b0, 1'b0);
    endtask

    // Run: rst_core_n alone in mid-traffic, and accesses around it
    task automatic test_core_reset();
      build_pools(1, 4, 1, 1'b0, 65535);
      reg_write_word(slice_address(2, 12'h801), 32'h0BAD_F00D);
      rehash_microflows();
      reg_write_word(slice_address(1, 12'h802), 32'd77);
      auto_dequeue = 1'b1;
      producer_on = 1'b1;
      wait_cycles(1500);

      // Reset the core alone, then access in the first register cycle after it
      $display("cycle %0d: rst_core_n pulse in mid-traffic", edge_count);
      pulse_core_reset(25.0);
      rehash_microflows();
      write_config(11'd2047, 1'b1, 5, 7, 4242);
      if (config_first_request > ready_rise_edge) begin
        fail("the first register access did not start while the core was initializing");
      end
      expect_config(11'd2047, "word written in the first register cycle after rst_core_n");

      // Check what the reset cleared
      expect_register(16'h3000, 32'h1, "top STATUS after core reset");
      expect_register(16'h3001, 32'd900, "PRESCALE after core reset");
      expect_register(slice_address(1, 12'h802), 32'd10000, "HOLD_LIMIT after core reset");
      expect_register(slice_address(2, 12'h801), 32'h9E37_79B9, "SALT after core reset");
      for (int k = 1; k < 5; k++) begin
        expect_config(11'(4 * k + k % 4), "configuration after core reset");
        expect_register(16'(16'h1000 + 4 * k + 1), 32'h0, "counters after core reset");
      end
      expect_entry(1, 90, 0, "table entry after core reset");

      // Reset the core in the middle of an access; the access completes after initialization
      $display("cycle %0d: rst_core_n pulse during a register write", edge_count);
      fork
        write_config(11'd0, 1'b1, 9, 0, 1111);
        begin
          @(posedge reg_request);
          #(5.0);
          pulse_core_reset(25.0);
        end
      join
      rehash_microflows();
      expect_config(11'd0, "word whose write was cut by rst_core_n");

      // Traffic again with protection configured
      producer_on = 1'b0;
      wait_quiet(3000);
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 1; k < 5; k++) begin
          write_config(11'(4 * k + s), 1'b1, 200, k - 1, 65535);
        end
      end
      producer_on = 1'b1;
      wait_cycles(2000);
      producer_on = 1'b0;
      wait_quiet(5000);
      sample_entries(16);
      final_checks(1'b0, 1'b0);
    endtask

    // Run: rst_reg_n alone in mid-traffic, and a new access after a cut one
    task automatic test_reg_reset();
      bit [31:0] data;
      bit [15:0] first_address[4] = '{16'h5801, 16'h0FF0, 16'h17F8, 16'h4000};
      bit [31:0] first_value[4] = '{32'h9E37_79B9, 32'h0ABC_1111, 32'h0, 32'h0};
      bit [15:0] second_address[2] = '{16'h0FF2, 16'h0FF1};
      bit [31:0] second_value[2] = '{32'h0123_2222, 32'h8000_0155};
      build_pools(0, 4, 1, 1'b0, 65535);
      write_config(11'd2040, 1'b1, 10'h155, 12'hABC, 16'h1111);
      write_config(11'd2041, 1'b0, 10'h2AA, 12'h123, 16'h2222);
      auto_dequeue = 1'b1;
      producer_on = 1'b1;
      wait_cycles(500);

      // Pulse rst_reg_n while an access is in flight, then start a new one at once
      for (int phase = 0; phase < 4; phase++) begin
        $display("cycle %0d: rst_reg_n pulse %0d register cycles into an access", edge_count,
                 phase);
        fork
          begin
            reg_read_word(first_address[phase], data);
            if (!reg_aborted && phase != 3 && data !== first_value[phase]) begin
              fail($sformatf("read of 0x%04h before the reset returned 0x%08h",
                             first_address[phase], data));
            end
          end
          begin
            @(posedge reg_request);
            repeat (phase) @(posedge clk_reg);
            pulse_reg_reset(65.0);
          end
        join
        reg_read_word(second_address[phase % 2], data);
        if (data !== second_value[phase % 2]) begin
          fail($sformatf("first access after rst_reg_n read 0x%08h from 0x%04h, expected 0x%08h",
                         data, second_address[phase % 2], second_value[phase % 2]));
        end
      end

      // Write in the first register cycle after rst_reg_n, also after a cut write
      $display("cycle %0d: rst_reg_n pulse, then a write in the first register cycle", edge_count);
      pulse_reg_reset(65.0);
      write_config(11'd2047, 1'b1, 3, 4, 5);
      expect_config(11'd2047, "word written in the first register cycle after rst_reg_n");
      fork
        reg_write_word(16'h0FE1, 32'h8000_0033);
        begin
          @(posedge reg_request);
          @(posedge clk_reg);
          pulse_reg_reset(65.0);
        end
      join
      write_config(11'd2047, 1'b1, 6, 7, 8);
      expect_config(11'd2047, "word written after a write cut by rst_reg_n");
      reg_read_word(16'h0FE1, data);
      if (data !== 32'h0 && data !== 32'h8000_0033) begin
        fail($sformatf("word written across rst_reg_n reads 0x%08h", data));
      end

      // Access the registers in test_mode with scan_en low, where the reset ports act directly
      $display("cycle %0d: register accesses and rst_reg_n in test_mode", edge_count);
      @(posedge clk_core);
      test_mode <= 1'b1;
      expect_register(slice_address(1, 12'h801), 32'h9E37_79B9, "SALT read in test_mode");
      write_config(11'd2039, 1'b1, 7, 9, 11);
      expect_config(11'd2039, "word written in test_mode");
      pulse_reg_reset(65.0);
      write_config(11'd2039, 1'b0, 12, 13, 14);
      expect_config(11'd2039, "word written after rst_reg_n in test_mode");
      @(posedge clk_core);
      test_mode <= 1'b0;
      expect_register(16'h3001, 32'd900, "PRESCALE read after test_mode");

      producer_on = 1'b0;
      wait_quiet(5000);
      sample_entries(16);
      final_checks(1'b0, 1'b0);
    endtask

    // Run: register accesses against traffic
    task automatic test_registers();
      bit [31:0] data;
      bit [31:0] previous;
      int ids[$];
      int id;
      int lower;
      int upper;
      longint request;
      longint acknowledge;
      bit [15:0] low_time;
      bit [15:0] high_time;
      bit [15:0] unmapped[6] = '{16'h1800, 16'h2000, 16'h3004, 16'h3FFF, 16'h8000, 16'hFFFF};
      int counter_write_lower;
      int counter_write_upper;

      // Top and slice registers after initialization
      $display("cycle %0d: register reset values", edge_count);
      expect_register(16'h3000, 32'h1, "top STATUS");
      expect_register(16'h3001, 32'd900, "PRESCALE");
      expect_register(16'h3002, 32'h0, "LOST_EVENTS");
      for (int s = 0; s < SLICES; s++) begin
        expect_register(slice_address(s, 12'h800), 32'h0080_0000, "slice STATUS");
        expect_register(slice_address(s, 12'h801), 32'h9E37_79B9, "SALT");
        expect_register(slice_address(s, 12'h802), 32'd10000, "HOLD_LIMIT");
        for (int a = 12'h803; a <= 12'h807; a++) begin
          expect_register(slice_address(s, a), 32'h0, "slice statistics");
        end
      end
      expect_register(16'h0FFF, 32'h0, "CONFIG_B of flow 2047");
      expect_register(16'h17FF, 32'h0, "COUNTERS of flow 2047");

      // Unmapped addresses read 0 and ignore writes
      foreach (unmapped[i]) begin
        reg_write_word(unmapped[i], 32'hFFFF_FFFF);
        expect_register(unmapped[i], 32'h0, "unmapped address");
      end
      reg_write_word(slice_address(3, 12'h803), 32'h1234);
      expect_register(slice_address(3, 12'h803), 32'h0, "write to UNFENCED_SANCTIONS");
      reg_write_word(16'h3002, 32'h55);
      expect_register(16'h3002, 32'h0, "write to LOST_EVENTS");
      reg_write_word(slice_address(3, 12'h004), 32'hFFFF_FFFF);
      reg_write_word(slice_address(3, 12'h005), 32'hFFFF_FFFF);
      expect_entry(3, 2, 0, "table entry after a write");
      reg_write_word(slice_address(3, 12'h802), 32'h0000_ABCD);
      expect_register(slice_address(3, 12'h802), 32'h0000_ABCD, "HOLD_LIMIT write");
      reg_write_word(slice_address(3, 12'h802), 32'd10000);
      reg_write_word(16'h3000, 32'h3);
      expect_register(16'h3000, 32'h1, "top STATUS after writing 1s");

      // Salt change in an idle slice moves its microflows
      $display("cycle %0d: salt change in slice 0", edge_count);
      reg_write_word(slice_address(0, 12'h801), 32'h1357_9BDF);
      expect_register(slice_address(0, 12'h801), 32'h1357_9BDF, "SALT write");
      write_config(11'd16, 1'b1, 300, 0, 65535);
      for (int i = 0; i < 8; i++) begin
        ids.push_back(new_microflow(11'd16, 150 + i));
      end
      reg_write_word(slice_address(0, 12'h801), 32'h2468_ACE0);
      rehash_microflows();
      foreach (ids[i]) begin
        send_one(ids[i], 1, 1000, 100);
        send_one(ids[i], 1, 1000, 100);
      end
      wait_quiet(1000);
      foreach (ids[i]) begin
        expect_entry(0, mf_set[ids[i]], way_of(ids[i]), "entry under the new salt");
      end
      ids.delete();

      // Background traffic for the rest of the run
      build_pools(1, 3, 1, 1'b0, 65535);
      auto_dequeue = 1'b1;
      producer_on = 1'b1;
      gap_percent = 20;

      // Configuration write against lookups of the same word
      $display("cycle %0d: configuration write against lookups of the same word", edge_count);
      for (int i = 0; i < 160; i++) begin
        ids.push_back(new_microflow(11'd27, 40 + i));
      end
      fork
        begin
          foreach (ids[i]) begin
            if (finished) break;
            send_one(ids[i], (i % 5 == 0) ? 0 : 1, 500, 100);
            wait_cycles(3);
          end
        end
        begin
          wait_cycles(60);
          write_config(11'd27, 1'b1, 1023, 0, 65535, 1'b1);
        end
      join
      wait_quiet(2000);
      if (!cfg_new_seen[27]) begin
        fail("no lookup saw the new configuration word");
      end
      ids.delete();

      // The two halves of a word: CONFIG_A alone changes nothing
      $display("cycle %0d: halves of a configuration word", edge_count);
      write_config(11'd21, 1'b1, 1023, 0, 65535);
      id = new_microflow(11'd21, 230);
      send_one(id, 1, 2000, 1000);
      wait_quiet(500);
      reg_write_word(16'(2 * 21), {4'b0, 12'd5, 16'd100});
      expect_config(11'd21, "word after CONFIG_A alone");
      send_one(id, 1, 2000, 1000);
      wait_quiet(500);
      reg_write_word(16'(2 * 21 + 1), {1'b1, 21'b0, 10'd1000});
      wait_cycles(2);
      expect_config(11'd21, "word after CONFIG_B");
      send_one(id, 1, 2000, 1000);
      send_one(id, 1, 2000, 10);
      wait_quiet(500);
      expect_entry(1, 230, way_of(id), "entry scored with the committed word");

      // Counter reads and a write against a stream of collisions
      $display("cycle %0d: counter accesses against increments", edge_count);
      write_config(11'd22, 1'b1, 1023, 0, 65535);
      for (int i = 0; i < 4; i++) begin
        send_one(new_microflow(11'd22, 240), 1, 100, 100);
      end
      wait_quiet(500);
      fork
        begin
          for (int i = 0; i < 150; i++) begin
            if (finished) break;
            send_one(new_microflow(11'd22, 240), 1, 100, 100);
            wait_cycles(10);
          end
        end
        begin
          previous = 0;
          for (int i = 0; i < 6; i++) begin
            request = edge_count;
            reg_read_word(16'h1016, data);
            acknowledge = edge_count;
            lower = events_before(22, request - 100);
            upper = events_before(22, acknowledge);
            if (data[31:16] < previous[31:16] || int'(data[31:16]) < lower ||
                int'(data[31:16]) > upper) begin
              fail($sformatf("collision count %0d read between %0d and %0d events (previous %0d)",
                             data[31:16], lower, upper, previous[31:16]));
            end
            previous = data;
            wait_cycles(20);
          end
          request = edge_count;
          reg_write_word(16'h1016, {16'd1000, 16'd0});
          acknowledge = edge_count;
        end
      join
      wait_quiet(1000);
      counter_write_lower = 1000 + total_collision[22] - events_before(22, acknowledge);
      counter_write_upper = 1000 + total_collision[22] - events_before(22, request - 100);
      reg_read_word(16'h1016, data);
      if (int'(data[31:16]) < counter_write_lower || int'(data[31:16]) > counter_write_upper ||
          data[15:0] != 0) begin
        fail($sformatf("counts after a write of 1000 read 0x%08h, collisions expected %0d to %0d",
                       data, counter_write_lower, counter_write_upper));
      end
      model.collision_count[22] = data[31:16];
      model.sanction_count[22] = data[15:0];

      // Table reads against operations on the same set
      $display("cycle %0d: table reads against traffic", edge_count);
      write_config(11'd23, 1'b1, 1023, 0, 65535);
      for (int i = 0; i < 4; i++) begin
        ids.push_back(new_microflow(11'd23, 220));
      end
      foreach (ids[i]) begin
        send_one(ids[i], 1, 100, 100);
      end
      wait_quiet(500);
      model.slices[3].keep_history = 1'b1;
      fork
        begin
          for (int i = 0; i < 200; i++) begin
            if (finished) break;
            send_one(ids[i % 4], 1, int'($urandom_range(4000, 100)), int'($urandom_range(900)));
            wait_cycles(4);
          end
        end
        begin
          for (int i = 0; i < 12; i++) begin
            request = edge_count;
            reg_read_word(slice_address(3, ((i % 4) << 9) | (220 << 1) | (i / 4 % 2)), data);
            acknowledge = edge_count;
            model.slices[3].watch_table_read(i % 4, 220, i / 4 % 2,
                                             accepts_before(3, request - 100),
                                             accepts_before(3, acknowledge + 1), data);
            collect_model_errors();
          end
        end
      join
      wait_quiet(1000);
      collect_model_errors();
      if (model.slices[3].pending_reads.size() != 0) begin
        fail("table reads against traffic were never judged");
      end
      model.slices[3].keep_history = 1'b0;

      // Time read between the stamps at request and acknowledge
      request = edge_count;
      reg_read_word(16'h3003, data);
      acknowledge = edge_count;
      low_time = stamp_at(request);
      high_time = stamp_at(acknowledge);
      if (data[31:16] != 0 || data[15:0] < low_time || data[15:0] > high_time) begin
        fail($sformatf("TIME read 0x%08h, expected %0d to %0d", data, low_time, high_time));
      end

      // Drain and check
      producer_on = 1'b0;
      gap_percent = 0;
      wait_quiet(5000);
      for (int w = 0; w < WAYS; w++) begin
        expect_entry(3, 220, w, "entry after table reads");
      end
      reg_write_word(16'h3001, 32'd0);
      expect_register(16'h3001, 32'd0, "PRESCALE write");
      final_checks(1'b0, 1'b0);
    endtask

    function automatic int events_before(int flow, longint at_cycle);
      int count;
      count = 0;
      foreach (event_log[flow][i]) begin
        if (event_log[flow][i] < at_cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    // Run: aging sweep and decay products with PRESCALE 1
    localparam int SWEEP_MARGIN = 300;
    localparam int PHASE_BUDGET = 6000;

    task automatic test_aging();
      int aged[SLICES];
      int later[SLICES];
      int position[SLICES][2];
      int phase_first;
      int phase;
      int attempts;
      longint first_written;
      longint later_written;
      longint switch_start;

      // Learn the time exactly from a probe's stamp
      time_known = 1'b0;
      reg_write_word(16'h3001, 32'd1);
      wait_cycles(1000);
      write_config(11'd29, 1'b1, 500, 0, 65535);
      for (int s = 0; s < SLICES; s++) begin
        write_config(11'(24 + s), 1'b1, 500, 2, 55000);
      end
      setup_decay_trials();
      learn_time(5, phase_first);

      // Place entries 0 and 1 of every slice, which the first two sweep steps visit
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < 2; w++) begin
          position[s][w] = new_microflow(11'(24 + s), 0);
          send_one(position[s][w], 1, 64, 1);
        end
      end
      wait_quiet(200);
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (way_of(position[s][w]) != w) begin
            fail($sformatf("sweep position entry of slice %0d took way %0d instead of way %0d", s,
                           way_of(position[s][w]), w));
          end
          expect_entry(s, 0, w, "sweep position entry written");
        end
      end

      // Build a score in every slice, pause 8,000 units, resume
      for (int s = 0; s < SLICES; s++) begin
        aged[s] = new_microflow(11'(24 + s), 6);
      end
      build_scores(aged, 8);
      for (int s = 0; s < SLICES; s++) begin
        expect_entry(s, 6, way_of(aged[s]), "score built at PRESCALE 1");
      end
      $display("cycle %0d: pause of 8000 time units with decay trials", edge_count);
      decay_trials_until(edge_count + 8000);
      for (int s = 0; s < SLICES; s++) begin
        send_one(aged[s], 1, 100, 600);
      end
      wait_quiet(200);
      for (int s = 0; s < SLICES; s++) begin
        expect_entry(s, 6, way_of(aged[s]), "entry after a pause of 8000 units");
      end
      build_scores(aged, 8);
      for (int s = 0; s < SLICES; s++) begin
        expect_entry(s, 6, way_of(aged[s]), "score rebuilt");
      end
      first_written = last_accept(aged);

      // Write a second group of entries whose sweep visits fall after the phase change below
      $display("cycle %0d: entries left for 49152 units, decay trials meanwhile", edge_count);
      decay_trials_until(first_written + 16384 + SWEEP_MARGIN + PHASE_BUDGET);
      for (int s = 0; s < SLICES; s++) begin
        later[s] = new_microflow(11'(24 + s), 9);
      end
      build_scores(later, 4);
      later_written = last_accept(later);

      // Every first entry must have been clamped by the sweep
      decay_trials_until(first_written + 49152 + SWEEP_MARGIN);
      for (int s = 0; s < SLICES; s++) begin
        check_swept(aged[s], "first group");
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < 2; w++) begin
          check_sweep_position(position[s][w]);
        end
      end

      // Move TIME by an odd number of core cycles against the slices' issue phase
      switch_start = edge_count;
      attempts = 0;
      phase = phase_first;
      while (phase == phase_first && attempts < 8 && !finished) begin
        time_known = 1'b0;
        reg_write_word(16'h3001, 32'd2);
        wait_cycles(7 * attempts + 3);
        reg_write_word(16'h3001, 32'd1);
        learn_time(10 + attempts, phase);
        attempts++;
      end
      if (phase == phase_first) begin
        fail("TIME kept its phase against the core clock after eight PRESCALE changes");
      end
      $display("cycle %0d: TIME phase changed in %0d cycles", edge_count, edge_count - switch_start);
      if (edge_count - switch_start > PHASE_BUDGET) begin
        $display("note: the phase change took longer than the %0d cycles planned for it", PHASE_BUDGET);
      end

      // Every second entry must have been clamped in the new phase
      decay_trials_until(later_written + 49152 + SWEEP_MARGIN);
      for (int s = 0; s < SLICES; s++) begin
        check_swept(later[s], "second group");
      end

      // PRESCALE 0 acts as 1
      reg_write_word(16'h3001, 32'd0);
      wait_cycles(40);
      for (int i = 0; i < 2; i++) begin
        send_one(new_microflow(11'd29, 7 + i), 1, 64, 1);
        wait_cycles(100);
      end
      wait_quiet(200);
      begin
        bit [63:0] first_entry;
        bit [63:0] second_entry;
        read_entry(1, 7, 0, first_entry);
        read_entry(1, 8, 0, second_entry);
        if (second_entry[31:16] - first_entry[31:16] !=
            16'(tracked_accept(microflow_count - 1) - tracked_accept(microflow_count - 2))) begin
          fail($sformatf("with PRESCALE 0 the stamps differ by %0d over %0d cycles",
                         16'(second_entry[31:16] - first_entry[31:16]),
                         tracked_accept(microflow_count - 1) - tracked_accept(microflow_count - 2)));
        end
      end
      $display("cycle %0d: %0d decay trials checked", edge_count, decay_trials);
      final_checks(1'b0, 1'b0);
      check_sweep_after_reset();
    endtask

    // Check the sweep schedule again after rst_core_n is released on the other issue phase. Two
    // ways of set 48 (entries 192 and 193) and of set 64 (entries 256 and 257) are written in
    // every slice before their first visit, so the visit one period after 2^15 units rewrites them.
    task automatic check_sweep_after_reset();
      int sets[2] = '{48, 64};
      int position[SLICES][2][WAYS / 2];
      int phase;
      longint first_visit;
      longint last_visit;
      longint written;
      longint deadline;

      // Reset the core on the other phase
      $display("cycle %0d: rst_core_n pulse released on the other issue phase", edge_count);
      pulse_core_reset_phase(1);
      wait_core_ready();
      $display("cycle %0d: rst_core_n released %0d cycles after the first release", edge_count,
               last_release_edge - first_release_edge);
      if (((last_release_edge - first_release_edge) & 1) != 1) begin
        fail("rst_core_n was not released on the other issue phase");
      end

      // Restart TIME at PRESCALE 1 and learn it
      time_known = 1'b0;
      reg_write_word(16'h3001, 32'd1);
      write_config(11'd29, 1'b1, 500, 0, 65535);
      for (int s = 0; s < SLICES; s++) begin
        write_config(11'(24 + s), 1'b1, 500, 2, 55000);
      end
      learn_time(12, phase);

      // Write the entries ahead of their first visit
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 2; i++) begin
          for (int w = 0; w < WAYS / 2; w++) begin
            position[s][i][w] = new_microflow(11'(24 + s), sets[i]);
            send_one(position[s][i][w], 1, 64, 1);
          end
        end
      end
      wait_quiet(200);
      written = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 2; i++) begin
          for (int w = 0; w < WAYS / 2; w++) begin
            if (way_of(position[s][i][w]) != w) begin
              fail($sformatf("sweep position entry of slice %0d set %0d took way %0d instead of way %0d",
                             s, sets[i], way_of(position[s][i][w]), w));
            end
            if (time_at(tracked_accept(position[s][i][w])) > written) begin
              written = time_at(tracked_accept(position[s][i][w]));
            end
          end
        end
      end
      first_visit = SWEEP_INTERVAL * (4 * sets[0] + 1);
      last_visit = SWEEP_INTERVAL * (4 * sets[1] + 2);
      $display("cycle %0d: entries written by time %0d, first visit at time %0d", edge_count, written,
               first_visit);
      if (written + SWEEP_INTERVAL > first_visit) begin
        fail($sformatf("sweep position entries written at time %0d, too close to their first visit at %0d",
                       written, first_visit));
      end

      // Wait for the visits that find them 2^15 units old
      deadline = time_anchor_cycle + (last_visit + 32768 + SWEEP_MARGIN - time_anchor_value);
      $display("cycle %0d: waiting until cycle %0d for the rewriting visits", edge_count, deadline);
      wait_cycles(int'(deadline - edge_count));
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 2; i++) begin
          for (int w = 0; w < WAYS / 2; w++) begin
            check_sweep_position(position[s][i][w]);
          end
        end
      end
      final_checks(1'b0, 1'b0);
    endtask

    function automatic longint tracked_accept(int id);
      return microflow_accept[id];
    endfunction

    function automatic longint last_accept(int ids[SLICES]);
      longint latest;
      latest = 0;
      foreach (ids[s]) begin
        if (tracked_accept(ids[s]) > latest) begin
          latest = tracked_accept(ids[s]);
        end
      end
      return latest;
    endfunction

    // Learn TIME from a probe's stamp read back from the table. The parity of TIME against the
    // core cycle count tells on which cycles the sweep steps are requested.
    task automatic learn_time(int set, output int parity);
      int probe;
      int way;
      bit [63:0] entry;
      longint learned;
      probe = new_microflow(11'd29, set);
      send_one(probe, 1, 64, 1);
      wait_quiet(200);
      way = way_of(probe);
      read_entry(1, set, way, entry);
      learned = model.slices[0].time_now + longint'(16'(entry[31:16] - 16'(model.slices[0].time_now)));
      anchor_time(tracked_accept(probe), learned, 1);
      time_suspect[1][set][way] = 1'b0;
      model.slices[1].flow_table[set][way].last_update = entry[31:16];
      model.slices[1].entry_time[set][way] = learned;
      parity = int'((tracked_accept(probe) - learned) & 1);
      $display("cycle %0d: probe stamp %0d learned from the table, phase %0d", edge_count, entry[31:16],
               parity);
    endtask

    task automatic build_scores(int ids[SLICES], int count);
      for (int i = 0; i < count; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          send_one(ids[s], 1, 16383, 500);
        end
        wait_cycles(20);
      end
      wait_quiet(500);
    endtask

    // Check that the sweep clamped an entry left alone for 49,152 units, then score it again
    task automatic check_swept(int id, string what);
      bit [63:0] entry;
      bit [15:0] last_update;
      bit [15:0] elapsed_request;
      bit [15:0] elapsed_acknowledge;
      longint request;
      longint acknowledge;
      int s;
      int way;
      s = mf_slice[id];
      way = way_of(id);
      request = edge_count;
      read_entry(s, mf_set[id], way, entry);
      acknowledge = edge_count;
      last_update = entry[31:16];
      elapsed_request = stamp_at(request) - last_update;
      elapsed_acknowledge = stamp_at(acknowledge) - last_update;
      if (entry[63:32] !== 32'(entry_of(s, mf_set[id], way) >> 32) ||
          entry[15:0] !== entry_of(s, mf_set[id], way).ll_sequence) begin
        fail($sformatf("%s: aging sweep changed more than the time in slice %0d: 0x%016h, model %s", what,
                       s, entry, entry_text(entry_of(s, mf_set[id], way))));
      end
      if (elapsed_acknowledge < 16'h8000 || elapsed_request > 16'(32768 + 16384 + SWEEP_INTERVAL)) begin
        fail($sformatf("%s: slice %0d elapsed time %0d after 49152 units, outside 32768 to 49168", what,
                       s, elapsed_acknowledge));
      end
      send_one(id, 1, 100, 600);
      wait_quiet(200);
      expect_entry(s, mf_set[id], way, $sformatf("%s: entry after its sweep", what));
    endtask

    // At PRESCALE 1 a sweep step reads a time up to three units past its own, because the time
    // reaches the slice through port registers and the step waits for an issue slot.
    localparam int SWEEP_LAG = 3;
    localparam int SWEEP_PERIOD = 1024 * SWEEP_INTERVAL;

    // Check that an old entry was rewritten at its own sweep step. Entry i is visited when the time
    // reaches 16 (i + 1) and again every 16,384 units, so a sweep that started at another entry
    // visits it 16 or more units away from that time.
    task automatic check_sweep_position(int id);
      bit [63:0] entry;
      bit [15:0] visit;
      bit [15:0] offset;
      bit [15:0] elapsed_request;
      bit [15:0] elapsed_acknowledge;
      longint request;
      int s;
      int way;
      int index;
      s = mf_slice[id];
      way = way_of(id);
      index = 4 * mf_set[id] + way;

      // Read the entry
      request = edge_count;
      read_entry(s, mf_set[id], way, entry);
      elapsed_request = stamp_at(request) - entry[31:16];
      elapsed_acknowledge = stamp_at(edge_count) - entry[31:16];

      // Recover the visit time from the rewritten time
      visit = entry[31:16] + 16'h8000;
      offset = visit - 16'(SWEEP_INTERVAL * (index + 1));
      offset = offset % 16'(SWEEP_PERIOD);
      $display("cycle %0d: slice %0d entry %0d swept at time %0d, lag %0d after its step", edge_count,
               s, index, visit, offset);

      // Compare with the written entry and the sweep schedule
      if (entry[63:32] !== 32'(entry_of(s, mf_set[id], way) >> 32) ||
          entry[15:0] !== entry_of(s, mf_set[id], way).ll_sequence) begin
        fail($sformatf("sweep position: slice %0d entry %0d changed beyond its time: 0x%016h, model %s", s,
                       index, entry, entry_text(entry_of(s, mf_set[id], way))));
      end
      if (elapsed_acknowledge < 16'h8000 || elapsed_request > 16'(32768 + 16384 + SWEEP_INTERVAL)) begin
        fail($sformatf("sweep position: slice %0d entry %0d not rewritten at its last visit, elapsed %0d",
                       s, index, elapsed_acknowledge));
      end
      if (offset > SWEEP_LAG) begin
        fail($sformatf("sweep position: slice %0d entry %0d swept at time %0d, lag %0d after %0d mod %0d",
                       s, index, visit, offset, SWEEP_INTERVAL * (index + 1), SWEEP_PERIOD));
      end
    endtask

    // Decay trials. Each trial raises an entry to 65,535, scores it again after an elapsed time
    // chosen for a target product, and learns from the verdict whether the decayed score reached a
    // chosen level. Products range over the 16-bit score and just past 2^16 to 2^19, where every
    // decay must clear the score. Every descriptor carries a sequence half the space behind the
    // entry's, so a sanction is redirected at once and no fence forms.
    int decay_ids[SLICES][WAYS];
    int decay_rate[SLICES][WAYS];
    int decay_trials = 0;

    task automatic setup_decay_trials();
      bit [10:0] flow;
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SLICES; s++) begin
          flow = 11'(4 * (80 + w) + s);
          decay_rate[s][w] = int'($urandom_range(4095, 64));
          write_config(flow, 1'b1, 0, decay_rate[s][w], 65534);
          decay_ids[s][w] = new_microflow(flow, 200);
        end
      end
    endtask

    function automatic bit has_entry(int id);
      int s;
      s = mf_slice[id];
      for (int w = 0; w < WAYS; w++) begin
        if (entry_of(s, mf_set[id], w).valid && entry_of(s, mf_set[id], w).tag == 14'(mf_tag[id])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Queue a trial descriptor whose sequence is stale against the entry
    task automatic send_stale(int id, int length, int delay);
      stimulus_t d;
      d = make_descriptor(id, 1, length, delay);
      if (has_entry(id)) begin
        d.fields.ll_sequence = entry_of(mf_slice[id], mf_set[id], way_of(id)).ll_sequence + 16'h8000;
      end
      send(d);
    endtask

    int decay_state[SLICES * WAYS];
    longint decay_due[SLICES * WAYS];
    longint decay_pushed[SLICES * WAYS];
    int decay_level[SLICES * WAYS];
    bit decay_running = 1'b0;

    // Run trials until a deadline while other rates are written in the background
    task automatic decay_trials_until(longint deadline);
      bit [31:0] data;
      bit [31:0] expected;
      int id;
      for (int e = 0; e < SLICES * WAYS; e++) begin
        decay_state[e] = 0;
        decay_pushed[e] = 0;
      end
      decay_running = 1'b1;
      fork
        run_decay_trials(deadline - 1000);
        change_decay_rates();
      join
      wait_quiet(1000);

      // Read the scores back
      for (int e = 0; e < SLICES * WAYS; e++) begin
        id = decay_ids[e % SLICES][e / SLICES];
        if (!has_entry(id)) begin
          continue;
        end
        reg_read_word(slice_address(mf_slice[id], (way_of(id) << 9) | (200 << 1) | 1), data);
        expected = 32'(entry_of(mf_slice[id], 200, way_of(id)) >> 32);
        if (data !== expected) begin
          fail($sformatf("decay trial: slice %0d way %0d read 0x%08h, expected 0x%08h (rate %0d)",
                         mf_slice[id], way_of(id), data, expected, decay_rate[e % SLICES][e / SLICES]));
        end
      end
      while (edge_count < deadline && !finished) begin
        @(posedge clk_core);
      end
    endtask

    // Give a trial entry's service flow a new aging rate between two of its trials
    task automatic change_decay_rates();
      int e;
      int rate;
      while (decay_running && !finished) begin
        e = int'($urandom_range(SLICES * WAYS - 1));
        while (decay_running && decay_state[e] != 0) begin
          @(posedge clk_core);
        end
        if (!decay_running) begin
          break;
        end
        decay_state[e] = 4;
        rate = int'($urandom_range(4095, 64));
        write_config(11'(4 * (80 + e / SLICES) + e % SLICES), 1'b1, 0, rate, 65534);
        decay_rate[e % SLICES][e / SLICES] = rate;
        decay_state[e] = 0;
      end
    endtask

    task automatic run_decay_trials(longint stop);
      longint next_push;
      int first;
      int e;
      int id;
      int rate;
      int product;
      int elapsed;
      bit [10:0] flow;
      next_push = edge_count;
      first = 0;
      while (edge_count < stop && !finished) begin
        @(posedge clk_core);

        // Follow the trials whose last descriptor has been accepted
        for (e = 0; e < SLICES * WAYS; e++) begin
          id = decay_ids[e % SLICES][e / SLICES];
          if (!(decay_state[e] inside {1, 3}) || !microflow_accept.exists(id) ||
              microflow_accept[id] < decay_pushed[e]) begin
            continue;
          end
          if (decay_state[e] == 3) begin
            decay_state[e] = 0;
            decay_trials++;
            continue;
          end
          rate = decay_rate[e % SLICES][e / SLICES];
          if ($urandom_range(9) < 3) begin
            product = int'($urandom_range(65535));
          end else begin
            product = (1 << $urandom_range(19, 16)) + int'($urandom_range(65535));
          end
          elapsed = product / rate;
          elapsed = (elapsed < 1) ? 1 : ((elapsed > 600) ? 600 : elapsed);
          product = elapsed * rate;
          decay_due[e] = microflow_accept[id] + elapsed;
          if (product < 65535) begin
            decay_level[e] = 65535 - product + int'($urandom_range(3 * rate)) - 2 * rate;
          end else begin
            decay_level[e] = int'($urandom_range(2048, 1));
          end
          decay_level[e] = (decay_level[e] < 1) ? 1 : ((decay_level[e] > 65000) ? 65000 : decay_level[e]);
          decay_state[e] = 2;
        end

        // Send one descriptor in two cycles at most, so counter events keep their pace
        if (edge_count < next_push || send_queue.size() != 0) begin
          continue;
        end
        for (int i = 0; i < SLICES * WAYS; i++) begin
          e = (first + i) % (SLICES * WAYS);
          id = decay_ids[e % SLICES][e / SLICES];
          flow = mf_flow[id];
          if (cfg_pending[flow]) begin
            continue;
          end
          if (decay_state[e] == 0) begin
            send_stale(id, 16383, 65535);
          end else if (decay_state[e] == 2 && edge_count + 1 >= decay_due[e]) begin
            send_stale(id, 16383, ((65535 - decay_level[e]) * 1024) / 16383 + 1);
          end else begin
            continue;
          end
          decay_pushed[e] = edge_count;
          decay_state[e]++;
          next_push = edge_count + 2;
          first = e + 1;
          break;
        end
      end
      decay_running = 1'b0;
    endtask

    // Run: counter saturation and the collision storm
    task automatic test_storm();
      int saturating;
      int fill_ids[$];
      stimulus_t d;
      longint accepts;
      bit [31:0] data;
      int counted;
      int lost;
      int expected_total;
      bit [10:0] storm_flows[$];
      int set;

      // Saturate both counts of one flow
      $display("cycle %0d: counter saturation", edge_count);
      write_config(11'd2001, 1'b1, 0, 0, 0);
      reg_write_word(16'h1000 + 16'd2001, 32'hFFFE_FFFE);
      for (int i = 0; i < 4; i++) begin
        fill_ids.push_back(new_microflow(11'd2001, 3));
        send_one(fill_ids[i], 1, 100, 100);
      end
      wait_quiet(500);
      for (int i = 0; i < 3; i++) begin
        d = make_descriptor(fill_ids[i], 1, 100, 100);
        d.fields.ll_sequence = entry_of(1, 3, way_of(fill_ids[i])).ll_sequence + 16'h8000;
        send(d);
      end
      wait_quiet(500);
      for (int i = 0; i < 3; i++) begin
        send_one(new_microflow(11'd2001, 3), 1, 100, 100);
      end
      wait_quiet(500);
      wait_cycles(100);
      expect_register(16'h1000 + 16'd2001, 32'hFFFF_FFFF, "saturated counters");

      // Fill sets in every slice
      $display("cycle %0d: collision storm over sixteen counter words", edge_count);
      for (int k = 0; k < 16; k++) begin
        storm_flows.push_back(11'((k << 3) | (k & 3)));
        write_config(storm_flows[k], 1'b1, 1023, 0, 65535);
      end
      for (int set = 0; set < 64; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          for (int s = 0; s < SLICES; s++) begin
            send_one(new_microflow(storm_flows[4 * (set % 4) + s], set), 1, 200, 100);
          end
        end
      end
      wait_quiet(3000);
      wait_cycles(200);
      expected_total = 0;
      foreach (storm_flows[k]) begin
        expected_total += total_collision[storm_flows[k]];
      end

      // Every descriptor a new microflow in a full set, one per cycle
      for (int i = 0; i < 6000; i++) begin
        set = int'($urandom_range(63));
        send_one(new_microflow(storm_flows[4 * (set % 4) + (i % 4)], set), 1, 200, 100);
      end
      window_accepts = 0;
      window_edges = 0;
      window_on = 1'b1;
      wait_sent();
      window_on = 1'b0;
      accepts = window_accepts;
      $display("cycle %0d: storm accepted %0d descriptors in %0d cycles", edge_count, accepts,
               window_edges);
      $display("FIGURE storm_acceptance_permille %0d", (accepts * 1000) / window_edges);
      if (accepts * 100 < window_edges * 99) begin
        fail($sformatf("storm acceptance %0d of %0d cycles is below 0.99", accepts, window_edges));
      end
      wait_quiet(5000);
      wait_cycles(500);

      // Counted events plus lost events equal the model's total
      counted = 0;
      foreach (storm_flows[k]) begin
        reg_read_word(16'(16'h1000 + storm_flows[k]), data);
        if (data[15:0] != 0 || int'(data[31:16]) > total_collision[storm_flows[k]]) begin
          fail($sformatf("flow %0d counts 0x%08h, model has %0d collisions", storm_flows[k], data,
                         total_collision[storm_flows[k]]));
        end
        counted += int'(data[31:16]);
      end
      reg_read_word(16'h3002, data);
      lost = int'(data[15:0]);
      expected_total = 0;
      foreach (storm_flows[k]) begin
        expected_total += total_collision[storm_flows[k]];
      end
      $display("cycle %0d: %0d events counted, %0d lost, model total %0d", edge_count, counted, lost,
               expected_total);
      if (counted + lost != expected_total) begin
        fail($sformatf("counted %0d plus lost %0d differs from the model's %0d events", counted, lost,
                       expected_total));
      end
      if (lost > 0) begin
        expect_register(16'h3000, 32'h3, "STATUS with LOST set");
        reg_write_word(16'h3000, 32'h2);
        expect_register(16'h3000, 32'h1, "LOST cleared by writing 1");
        expect_register(16'h3002, 32'(lost), "LOST_EVENTS after clearing LOST");
      end
      foreach (storm_flows[k]) begin
        flow_counted[storm_flows[k]] = 1'b0;
      end
      expect_counters(11'd2001, "saturated counters after the storm");
      final_checks(1'b0, 1'b1);
    endtask

    // Run: unscored traffic, and a fenced flow whose protection is turned off
    task automatic test_unscored();
      int unprotected;
      int unscored_miss;
      int m;
      int other;
      int c;
      bit [15:0] recorded;

      // Protection off and classic-bound descriptors
      $display("cycle %0d: unscored descriptors", edge_count);
      unprotected = new_microflow(11'd9, 20);
      for (int i = 0; i < 6; i++) begin
        send_one(unprotected, i % 2, 700, 300);
      end
      wait_quiet(500);
      for (int w = 0; w < WAYS; w++) begin
        expect_entry(1, 20, w, "no allocation for unscored descriptors");
      end
      write_config(11'd10, 1'b1, 100, 0, 60000);
      m = new_microflow(11'd10, 21);
      send_one(m, 1, 700, 300);
      send_one(m, 1, 700, 300);
      wait_quiet(500);
      write_config(11'd10, 1'b0, 100, 0, 60000);
      send_one(m, 1, 700, 300);
      send_one(m, 0, 700, 300);
      unscored_miss = new_microflow(11'd10, 21);
      send_one(unscored_miss, 1, 700, 300);
      wait_quiet(500);
      for (int w = 0; w < WAYS; w++) begin
        expect_entry(2, 21, w, "entry after unscored hits and a miss");
      end

      // Fence a microflow, turn protection off, and send both kinds after it
      $display("cycle %0d: fenced flow with protection turned off", edge_count);
      write_config(11'd11, 1'b1, 100, 0, 20000);
      m = new_microflow(11'd11, 22);
      other = new_microflow(11'd11, 23);
      send_one(m, 1, 16000, 50);
      send_one(m, 1, 16000, 50);
      send_one(m, 1, 16000, 2000);
      send_one(m, 0, 500, 50);
      wait_quiet(500);
      c = context_of(m);
      if (c < 0) begin
        fail("the model holds no fence for the sanctioned microflow");
        return;
      end
      recorded = model.slices[3].contexts[c].recorded;
      write_config(11'd11, 1'b0, 100, 0, 20000);
      for (int i = 0; i < 6; i++) begin
        send_one(m, (i % 3 == 1) ? 0 : 1, 500, 50);
        send_one(other, 1, 500, 50);
      end
      wait_quiet(500);
      expect_slice_status(3, 1, BUFFER_ENTRIES - 8, 1'b0, "fence holding unscored descriptors");
      dequeue(11'd11, recorded);
      wait_quiet(2000);
      expect_slice_status(3, 0, BUFFER_ENTRIES, 1'b0, "fence freed");
      send_one(m, 1, 500, 50);
      wait_quiet(500);
      expect_entry(3, 22, way_of(m), "entry after the release");

      // Sustained unscored traffic
      build_pools(30, 0, 4, 1'b0, 65535);
      producer_on = 1'b1;
      wait_cycles(2000);
      producer_on = 1'b0;
      wait_quiet(3000);
      final_checks(1'b0, 1'b0);
    endtask

    // Run: a fence whose recorded packet's dequeue event came before the sanction (case a), and a
    // sanction after a freed fence (case b), each followed by a long back-to-back burst
    task automatic test_passed_event();
      bit [10:0] flow;
      string case_name;
      flow = 11'(4 * 20 + 1);

      // Let the count drain from the start, as these cases need
      shorten_epochs(0, SLICES - 1, 1, 16'd10000);
      write_config(flow, 1'b1, 10, 0, 10000);
      reg_write_word(slice_address(1, 12'h802), 32'd100);
      reg_write_word(16'h3001, 32'd900);
      keep_verdicts = 1'b1;
      auto_dequeue = 1'b1;
      dequeue_delay_low = 1;
      dequeue_delay_high = 1;

      // Run one case alone with +case=a, +case=b or +case=c
      if (!$value$plusargs("case=%s", case_name)) begin
        case_name = "abc";
      end
      if (case_name == "a" || case_name == "abc") begin
        passed_event_case(flow, 1'b0, 1'b0);
      end
      if (case_name == "b" || case_name == "abc") begin
        passed_event_case(flow, 1'b1, 1'b0);
      end
      if (case_name == "c" || case_name == "abc") begin
        write_config(11'(4 * 20 + 3), 1'b1, 10, 0, 10000);
        reg_write_word(slice_address(3, 12'h802), 32'd100);
        passed_event_case(11'(4 * 20 + 3), 1'b0, 1'b1);
      end
      final_checks(1'b0, 1'b0);
    endtask

    // Case a sanctions s + 1 after the event of s, case b sanctions again after a fence on s + 1
    // has freed, and case c is case a in slice 3 with a low-latency packet of another service flow
    // of the slice passed and dequeued between the event of s and the sanction
    task automatic passed_event_case(bit [10:0] flow, bit refenced, bit interleaved);
      localparam int READY_LOW_LIMIT = 64;
      localparam int OTHER_LATENCY_LIMIT = 100;
      localparam int QUEUED_LIMIT = 2000;
      int microflow;
      int other;
      int bystanders[3];
      int first;
      int last;
      int low_run;
      int longest_low;
      int longest_other;
      int waited;
      longint event_edge;
      longint queued_edge[int];
      bit bystander[int];
      bit done;
      stimulus_t d;
      stimulus_t passed;
      stimulus_t sanctioned;
      stimulus_t resanctioned;
      stimulus_t between;
      bit [10:0] other_flow;
      bit [31:0] data;
      int base_set;
      string case_name;
      base_set = refenced ? 100 : (interleaved ? 110 : 90);
      case_name = refenced ? "b" : (interleaved ? "c" : "a");
      $display("cycle %0d: passed event, case %s", edge_count, case_name);
      microflow = new_microflow(flow, base_set);
      other = new_microflow(flow, base_set + 1);
      for (int i = 0; i < 3; i++) begin
        bystanders[i] = new_microflow(11'(4 * 20 + ((i < int'(flow[1:0])) ? i : i + 1)), base_set + 2);
      end

      // Pass s and wait for its dequeue event
      passed = make_descriptor(microflow, 1, 100, 1000);
      first = int'(passed.fields.buffer_pointer);
      send(passed);
      if (refenced) begin
        sanctioned = make_descriptor(microflow, 1, 16000, 1000);
        send(sanctioned);
      end
      waited = 0;
      while (!(last_event_flow == flow && last_event_sequence == passed.fields.ll_sequence) && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          fail("the dequeue event of the passed packet was never sent");
          finish_bench();
        end
      end
      event_edge = last_event_edge;
      $display("cycle %0d: dequeue event (%0d, %0d) sent", edge_count, flow, passed.fields.ll_sequence);

      // Pass a packet of another service flow of the slice and wait for its event
      if (interleaved) begin
        other_flow = 11'(4 * 21 + int'(flow[1:0]));
        write_config(other_flow, 1'b0, 0, 0, 0);
        between = make_descriptor(new_microflow(other_flow, base_set + 3), 1, 100, 10);
        send(between);
        waited = 0;
        while (!(last_event_flow == other_flow && last_event_sequence == between.fields.ll_sequence) && !finished) begin
          @(posedge clk_core);
          waited++;
          if (waited > 2000) begin
            fail("the dequeue event of the other service flow's packet was never sent");
            finish_bench();
          end
        end
        $display("cycle %0d: dequeue event (%0d, %0d) of another service flow sent", edge_count, other_flow,
                 between.fields.ll_sequence);
      end

      if (refenced) begin
        // Drain the fence of s + 1 with the event and check that it frees
        wait_quiet(2000);
        expect_slice_status(int'(flow[1:0]), 0, BUFFER_ENTRIES, 1'b0, "fence freed after the release of s + 1");

        // Sanction s + 2 after the freed fence
        resanctioned = make_descriptor(microflow, 1, 10, 100);
        send(resanctioned);
      end else begin
        // Sanction s + 1 forty cycles after the event
        wait_cycles(40);
        sanctioned = make_descriptor(microflow, 1, 16000, 1000);
        send(sanctioned);
      end

      // Send the burst, one packet of another microflow, then the other slices' descriptors
      for (int i = 0; i < 160; i++) begin
        send_one(microflow, 1, 100, 10);
      end
      send_one(other, 1, 100, 10);
      for (int i = 0; i < 40; i++) begin
        d = make_descriptor(bystanders[i % 3], 1, 200, 10);
        queued_edge[int'(d.fields.buffer_pointer)] = edge_count;
        bystander[int'(d.fields.buffer_pointer)] = 1'b1;
        tracked_pointer[int'(d.fields.buffer_pointer)] = -1;
        send(d);
      end
      last = int'(next_pointer) - 1;

      // Watch ingress and the other slices' verdicts until every descriptor has left
      low_run = 0;
      longest_low = 0;
      longest_other = 0;
      done = 1'b0;
      waited = 0;
      while (!done && !finished) begin
        @(posedge clk_core);
        waited++;
        low_run = (in_valid && in_ready !== 1'b1) ? low_run + 1 : 0;
        if (low_run > longest_low) begin
          longest_low = low_run;
        end
        if (low_run > READY_LOW_LIMIT) begin
          reg_read_word(slice_address(int'(flow[1:0]), 12'h800), data);
          fail($sformatf("in_ready low for more than %0d cycles with a descriptor offered (slice %0d STATUS 0x%08h)",
                         READY_LOW_LIMIT, flow[1:0], data));
          finish_bench();
        end
        foreach (queued_edge[p]) begin
          if (pending.exists(p) && edge_count - queued_edge[p] > QUEUED_LIMIT) begin
            fail($sformatf("pointer %0d of another slice has no verdict %0d cycles after it was queued",
                           p, QUEUED_LIMIT));
            finish_bench();
          end
        end
        done = 1'b1;
        for (int p = first; p <= last; p++) begin
          if (pending.exists(p) || send_queue.size() > 0 || offering) begin
            done = 1'b0;
            break;
          end
        end
        if (waited > 20000) begin
          fail("the burst did not leave within 20000 cycles");
          finish_bench();
        end
      end

      // Judge every verdict by hand as well
      for (int p = first; p <= last; p++) begin
        bit [2:0] outcome;
        outcome = verdict_of[p][2:0];
        if (outcome[1:0] == CAUSE_RELEASED && verdict_edge[p] <= event_edge) begin
          fail($sformatf("pointer %0d was released before the dequeue event of s", p));
        end
        if (bystander.exists(p)) begin
          if (verdict_edge[p] - tracked_pointer[p] > OTHER_LATENCY_LIMIT) begin
            fail($sformatf("pointer %0d of another slice took %0d cycles from acceptance to verdict", p,
                           verdict_edge[p] - tracked_pointer[p]));
          end
          if (verdict_edge[p] - tracked_pointer[p] > longest_other) begin
            longest_other = int'(verdict_edge[p] - tracked_pointer[p]);
          end
        end else if (p == first) begin
          if (outcome != {1'b0, CAUSE_PASSED}) begin
            fail($sformatf("s left as %s, expected passed", word_text(verdict_of[p])));
          end
        end else if (p == int'(sanctioned.fields.buffer_pointer)) begin
          if (outcome != {1'b1, CAUSE_RELEASED}) begin
            fail($sformatf("s + 1 left as %s, expected released", word_text(verdict_of[p])));
          end
        end else if (refenced && p == int'(resanctioned.fields.buffer_pointer)) begin
          if (outcome != {1'b1, CAUSE_SANCTIONED}) begin
            fail($sformatf("s + 2 left as %s, expected a stale redirect to the classic queue",
                           word_text(verdict_of[p])));
          end
        end else if (interleaved && p == int'(between.fields.buffer_pointer)) begin
          if (outcome != {1'b0, CAUSE_NOT_PROTECTED}) begin
            fail($sformatf("the other service flow's packet left as %s, expected not protected", word_text(verdict_of[p])));
          end
        end else if (p == last - 40) begin
          if (outcome != {1'b0, CAUSE_PASSED}) begin
            fail($sformatf("the other microflow's packet left as %s, expected passed", word_text(verdict_of[p])));
          end
        end else begin
          if (outcome != (refenced ? {1'b0, CAUSE_PASSED} : {1'b1, CAUSE_RELEASED})) begin
            fail($sformatf("burst packet %0d left as %s, expected %s", p, word_text(verdict_of[p]),
                           refenced ? "passed" : "released"));
          end
        end
      end
      $display("cycle %0d: case %s left after %0d cycles, in_ready low for at most %0d cycles in a row, other slices' verdicts at most %0d cycles after acceptance",
               edge_count, case_name, waited, longest_low, longest_other);

      // Check that the fence has freed
      wait_quiet(2000);
      expect_slice_status(int'(flow[1:0]), 0, BUFFER_ENTRIES, 1'b0, "no context busy after the burst");
      expect_model_register(slice_address(int'(flow[1:0]), 12'h805), "STALE_REDIRECTS after the burst");
    endtask

    // A service flow numbers afresh from 0 while its packet 0 is still queued. The events of its
    // earlier numbering are all at or after 0, yet none of them shows that 0 has left, so the fence
    // that 1 opens on 0 must hold 1 to 3 until the event of 0.
    task automatic test_renumber();
      localparam int QUEUED_CYCLES = 1000;
      localparam int EVENT_LIMIT = 2000;
      bit [10:0] flow;
      bit [15:0] top_sequence;
      int senders[4];
      int microflow;
      int waited;
      int first;
      longint event_edge;
      stimulus_t first_packet;
      stimulus_t held[3];
      flow = 11'(4 * 30 + 2);
      $display("cycle %0d: renumber", edge_count);
      write_config(flow, 1'b1, 10, 0, 10000);
      reg_write_word(slice_address(2, 12'h802), 32'd40);
      time_known = 1'b0;
      reg_write_word(16'h3001, 32'd50);
      keep_verdicts = 1'b1;
      auto_dequeue = 1'b1;
      dequeue_delay_low = 1;
      dequeue_delay_high = 1;

      // Pass L - 3 to L, each from its own microflow, and send their events
      top_sequence = 16'($urandom_range(2300, 300));
      flow_sequence[flow] = top_sequence - 16'd3;
      for (int i = 0; i < 4; i++) begin
        senders[i] = new_microflow(flow, 120 + i);
        send_one(senders[i], 1, 10, 10);
      end
      waited = 0;
      while (!(last_event_flow == flow && last_event_sequence == top_sequence) && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited > EVENT_LIMIT) begin
          fail($sformatf("the dequeue event of sequence %0d was never sent", top_sequence));
          finish_bench();
        end
      end
      $display("cycle %0d: sequences %0d to %0d passed and dequeued", edge_count, top_sequence - 16'd3, top_sequence);

      // Stop dequeuing the flow and number afresh: 0 passes and stays queued, 1 is sanctioned
      flow_withheld[flow] = 1'b1;
      flow_sequence[flow] = 16'd0;
      microflow = new_microflow(flow, 130);
      first_packet = make_descriptor(microflow, 1, 100, 1000);
      first = int'(first_packet.fields.buffer_pointer);
      send(first_packet);
      held[0] = make_descriptor(microflow, 1, 16000, 1000);
      held[1] = make_descriptor(microflow, 1, 10, 10);
      held[2] = make_descriptor(microflow, 1, 10, 10);
      foreach (held[i]) begin
        tracked_pointer[int'(held[i].fields.buffer_pointer)] = -1;
        send(held[i]);
      end
      wait_sent();

      // Hold 1 to 3 while 0 is queued, well inside the 2,000-cycle hold timer
      wait_cycles(QUEUED_CYCLES);
      if (!verdict_of.exists(first) || verdict_of[first][2:0] != {1'b0, CAUSE_PASSED}) begin
        fail($sformatf("sequence 0 has no verdict or did not pass %0d cycles after it was sent", QUEUED_CYCLES));
      end
      foreach (held[i]) begin
        if (verdict_of.exists(int'(held[i].fields.buffer_pointer))) begin
          fail($sformatf("sequence %0d left as %s %0d cycles after acceptance, while sequence 0 was still queued and no event of flow %0d at or after 0 had been sent",
                         held[i].fields.ll_sequence, word_text(verdict_of[int'(held[i].fields.buffer_pointer)]),
                         verdict_edge[int'(held[i].fields.buffer_pointer)] - tracked_pointer[int'(held[i].fields.buffer_pointer)],
                         flow));
        end
      end
      expect_slice_status(2, 1, BUFFER_ENTRIES - 3, 1'b0, "one fence holds 1 to 3 while 0 is queued");

      // Dequeue 0 and check that the release follows its event
      flow_withheld[flow] = 1'b0;
      waited = 0;
      while (!(last_event_flow == flow && last_event_sequence == 16'd0) && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited > EVENT_LIMIT) begin
          fail("the dequeue event of sequence 0 was never sent");
          finish_bench();
        end
      end
      event_edge = last_event_edge;
      $display("cycle %0d: dequeue event (%0d, 0) sent", edge_count, flow);
      wait_quiet(EVENT_LIMIT);
      foreach (held[i]) begin
        int p;
        p = int'(held[i].fields.buffer_pointer);
        if (!verdict_of.exists(p)) begin
          fail($sformatf("sequence %0d never left after the event of 0", held[i].fields.ll_sequence));
        end else if (verdict_of[p][2:0] != {1'b1, CAUSE_RELEASED} || verdict_edge[p] <= event_edge) begin
          fail($sformatf("sequence %0d left as %s at cycle %0d, expected released after the event of 0 at cycle %0d",
                         held[i].fields.ll_sequence, word_text(verdict_of[p]), verdict_edge[p], event_edge));
        end
      end
      expect_slice_status(2, 0, BUFFER_ENTRIES, 1'b0, "fence free after the event of 0");
      $display("cycle %0d: 1 to 3 released after the event of 0", edge_count);
      final_checks(1'b0, 1'b0);
    endtask

    // Wait until a dequeue event of a flow and sequence has been sent
    task automatic wait_event_sent(bit [10:0] flow, bit [15:0] sequence_number, int limit);
      int waited;
      waited = 0;
      while (!(last_event_flow == flow && last_event_sequence == sequence_number) && !finished) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("the dequeue event (%0d, %0d) was never sent", flow, sequence_number));
          finish_bench();
        end
      end
    endtask

    // Check that held descriptors left as releases, in order, after a given cycle
    task automatic expect_released_after(stimulus_t held[3], longint after_edge, string what);
      longint previous;
      previous = after_edge;
      foreach (held[i]) begin
        int p;
        p = int'(held[i].fields.buffer_pointer);
        if (!verdict_of.exists(p)) begin
          fail($sformatf("sequence %0d never left after %s", held[i].fields.ll_sequence, what));
        end else if (verdict_of[p][2:0] != {1'b1, CAUSE_RELEASED} || verdict_edge[p] <= previous) begin
          fail($sformatf("sequence %0d left as %s at cycle %0d, expected released in order after %s at cycle %0d",
                         held[i].fields.ll_sequence, word_text(verdict_of[p]), verdict_edge[p], what, after_edge));
        end else begin
          previous = verdict_edge[p];
        end
      end
    endtask

    // Run: events of packets queued before a core reset alone. The queue manager keeps B's four
    // low-latency packets through the reset, and their events must not drain the fence of A in the
    // same slice, which waits for its packet s. Round 0 keeps the reset values of PRESCALE and
    // HOLD_LIMIT, and the count drains again after the first epoch. Round 1 runs PRESCALE 9,000 and
    // HOLD_LIMIT 10 before the reset and writes them back 12,000 cycles after it, and B's events
    // come 30,000 cycles after the reset, when the first epoch counts from the last write.
    task automatic test_reset_events();
      localparam int SLICE = 2;
      localparam int HELD_CYCLES = 300;
      localparam int EVENT_LIMIT = 2000;
      localparam int DRAIN_LIMIT = 100;
      localparam int WRITE_DELAY = 12000;
      int event_delay[2] = '{2500, 30000};
      bit [10:0] flow_a;
      bit [10:0] flow_b;
      int sender;
      int microflow;
      int waited;
      longint release_edge;
      longint events_edge;
      longint event_edge;
      stimulus_t b_packets[4];
      stimulus_t first_packet;
      stimulus_t queued;
      stimulus_t passed;
      stimulus_t held[3];
      flow_b = 11'(4 * 60 + SLICE);
      flow_a = 11'(4 * 61 + SLICE);
      $display("cycle %0d: reset events", edge_count);
      keep_verdicts = 1'b1;
      auto_dequeue = 1'b1;
      queues_kept = 1'b1;

      // Run traffic in the other slices, so that each reset falls in mid-traffic
      for (int s = 0; s < SLICES; s++) begin
        producer_pool[s].delete();
      end
      for (int s = 0; s < SLICES; s++) begin
        if (s != SLICE) begin
          for (int i = 0; i < 4; i++) begin
            producer_pool[s].push_back(new_microflow(11'(4 * (62 + i) + s), 10 + i));
          end
        end
      end
      flow_sequence[flow_b] = 16'd100;
      flow_sequence[flow_a] = 16'd0;

      for (int round = 0; round < 2 && !finished; round++) begin
        $display("cycle %0d: round %0d", edge_count, round);
        dequeue_delay_low = 200;
        dequeue_delay_high = 400;
        if (round == 1) begin
          time_known = 1'b0;
          reg_write_word(16'h3001, 32'd9000);
          reg_write_word(slice_address(SLICE, 12'h802), 32'd10);
        end

        // Pass four packets of B and keep them at the queue manager
        write_config(flow_b, 1'b0, 0, 0, 0);
        flow_withheld[flow_b] = 1'b1;
        sender = new_microflow(flow_b, 150 + round);
        foreach (b_packets[i]) begin
          b_packets[i] = make_descriptor(sender, 1, 100, 10);
          send(b_packets[i]);
        end
        producer_on = 1'b1;
        waited = 0;
        while (!verdict_of.exists(int'(b_packets[3].fields.buffer_pointer)) && !finished) begin
          @(posedge clk_core);
          waited++;
          if (waited > EVENT_LIMIT) begin
            fail("B's packets got no verdicts");
            finish_bench();
          end
        end
        foreach (b_packets[i]) begin
          if (verdict_of[int'(b_packets[i].fields.buffer_pointer)][2:0] != {1'b0, CAUSE_NOT_PROTECTED}) begin
            fail($sformatf("B's sequence %0d left as %s, expected the low-latency queue, not protected",
                           b_packets[i].fields.ll_sequence, word_text(verdict_of[int'(b_packets[i].fields.buffer_pointer)])));
          end
        end
        wait_cycles(100);

        // Reset the core alone for 6 cycles; the queue manager keeps its queues
        $display("cycle %0d: B's sequences %0d to %0d queued, rst_core_n low for 6 cycles in mid-traffic", edge_count,
                 b_packets[0].fields.ll_sequence, b_packets[3].fields.ll_sequence);
        pulse_core_reset(6.0 * core_period);
        producer_on = 1'b0;
        wait_core_ready();
        release_edge = last_release_edge;
        dequeue_delay_low = 1;
        dequeue_delay_high = 1;

        // Write the settings back, the one that lengthens the limit in cycles first
        if (round == 1) begin
          while (edge_count < release_edge + WRITE_DELAY && !finished) begin
            @(posedge clk_core);
          end
          time_known = 1'b0;
          reg_write_word(16'h3001, 32'd9000);
          reg_write_word(slice_address(SLICE, 12'h802), 32'd10);
          $display("cycle %0d: PRESCALE 9000 and HOLD_LIMIT 10 written back", edge_count);
        end

        // Fence a microflow of A on its packet s, which stays queued
        write_config(flow_a, 1'b1, 10, 0, 10000);
        flow_withheld[flow_a] = 1'b1;
        microflow = new_microflow(flow_a, 160 + round);
        first_packet = make_descriptor(microflow, 1, 100, 1000);
        send(first_packet);
        held[0] = make_descriptor(microflow, 1, 16000, 1000);
        held[1] = make_descriptor(microflow, 1, 10, 10);
        held[2] = make_descriptor(microflow, 1, 10, 10);
        foreach (held[i]) begin
          send(held[i]);
        end
        wait_sent();

        // Dequeue B's packets
        while (edge_count < release_edge + event_delay[round] && !finished) begin
          @(posedge clk_core);
        end
        if (!verdict_of.exists(int'(first_packet.fields.buffer_pointer)) ||
            verdict_of[int'(first_packet.fields.buffer_pointer)][2:0] != {1'b0, CAUSE_PASSED}) begin
          fail($sformatf("sequence %0d of A has no verdict or did not pass", first_packet.fields.ll_sequence));
        end
        flow_withheld[flow_b] = 1'b0;
        wait_event_sent(flow_b, b_packets[3].fields.ll_sequence, EVENT_LIMIT);
        events_edge = last_event_edge;
        $display("cycle %0d: dequeue events (%0d, %0d) to (%0d, %0d) sent, %0d cycles after the reset", edge_count,
                 flow_b, b_packets[0].fields.ll_sequence, flow_b, b_packets[3].fields.ll_sequence,
                 events_edge - release_edge);

        // Hold s + 1 to s + 3 while s is queued
        expect_slice_status(SLICE, 1, BUFFER_ENTRIES - 3, 1'b0, "one fence holds s + 1 to s + 3 after B's events");
        while (edge_count < events_edge + HELD_CYCLES && !finished) begin
          @(posedge clk_core);
        end
        foreach (held[i]) begin
          int p;
          p = int'(held[i].fields.buffer_pointer);
          if (verdict_of.exists(p)) begin
            fail($sformatf("sequence %0d left as %s at cycle %0d, after the dequeue events of flow %0d at cycle %0d, while sequence %0d was still queued",
                           held[i].fields.ll_sequence, word_text(verdict_of[p]), verdict_edge[p], flow_b, events_edge,
                           first_packet.fields.ll_sequence));
          end
        end

        // Dequeue s and check that the release follows its event
        flow_withheld[flow_a] = 1'b0;
        wait_event_sent(flow_a, first_packet.fields.ll_sequence, EVENT_LIMIT);
        event_edge = last_event_edge;
        $display("cycle %0d: dequeue event (%0d, %0d) sent", edge_count, flow_a, first_packet.fields.ll_sequence);
        wait_quiet(EVENT_LIMIT);
        expect_released_after(held, event_edge, "the event of s");
        expect_slice_status(SLICE, 0, BUFFER_ENTRIES, 1'b0, "fence free after the event of s");
        $display("cycle %0d: s + 1 to s + 3 released after the event of s", edge_count);
        if (round == 1) begin
          break;
        end

        // End the first epoch, then one with no low-latency verdict, which drops the place that the
        // event of s left in the count
        shorten_epochs(SLICE, SLICE, 2, 16'd10000);

        // Fence a new microflow of A after its recorded packet has left, while a packet of B is queued
        flow_withheld[flow_b] = 1'b1;
        queued = make_descriptor(sender, 1, 100, 10);
        send(queued);
        microflow = new_microflow(flow_a, 162);
        passed = make_descriptor(microflow, 1, 100, 1000);
        send(passed);
        wait_event_sent(flow_a, passed.fields.ll_sequence, EVENT_LIMIT);
        wait_cycles(40);
        held[0] = make_descriptor(microflow, 1, 16000, 1000);
        held[1] = make_descriptor(microflow, 1, 10, 10);
        held[2] = make_descriptor(microflow, 1, 10, 10);
        foreach (held[i]) begin
          send(held[i]);
        end
        wait_sent();
        wait_cycles(200);
        foreach (held[i]) begin
          if (verdict_of.exists(int'(held[i].fields.buffer_pointer))) begin
            fail($sformatf("sequence %0d of A left as %s while B's sequence %0d was still queued",
                           held[i].fields.ll_sequence, word_text(verdict_of[int'(held[i].fields.buffer_pointer)]),
                           queued.fields.ll_sequence));
          end
        end
        expect_slice_status(SLICE, 1, BUFFER_ENTRIES - 3, 1'b0, "fence held while B's packet is queued");

        // The event of B's packet empties the count and drains the fence
        flow_withheld[flow_b] = 1'b0;
        wait_event_sent(flow_b, queued.fields.ll_sequence, EVENT_LIMIT);
        event_edge = last_event_edge;
        waited = 0;
        while (!verdict_of.exists(int'(held[0].fields.buffer_pointer)) && waited < DRAIN_LIMIT && !finished) begin
          @(posedge clk_core);
          waited++;
        end
        if (!verdict_of.exists(int'(held[0].fields.buffer_pointer))) begin
          fail($sformatf("fence not released within %0d cycles of the event that empties the count after the first epoch",
                         DRAIN_LIMIT));
        end
        wait_quiet(EVENT_LIMIT);
        expect_released_after(held, event_edge, "the event that empties the count");
        expect_slice_status(SLICE, 0, BUFFER_ENTRIES, 1'b0, "fence free after the count drained it");
        $display("cycle %0d: fence drained by the count after the first epoch", edge_count);
      end
      final_checks(1'b0, 1'b0);
    endtask

  endclass

  bench_procedures procedures;

  // Main sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "aging": watchdog_limit = 200000;
      default: watchdog_limit = 120000;
    endcase
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    procedures = new();
    procedures.start_bench();
    case (test_name)
      "workload": procedures.test_workload();
      "latency": procedures.test_latency();
      "backpressure": procedures.test_backpressure();
      "fence": procedures.test_fence();
      "reserve": procedures.test_reserve();
      "fill": procedures.test_fill();
      "core_reset": procedures.test_core_reset();
      "reg_reset": procedures.test_reg_reset();
      "registers": procedures.test_registers();
      "aging": procedures.test_aging();
      "storm": procedures.test_storm();
      "unscored": procedures.test_unscored();
      "passed_event": procedures.test_passed_event();
      "reset_events": procedures.test_reset_events();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Run a second test on the same engine, which keeps the runs within the bench's limit
    if ($value$plusargs("then=%s", then_name) && !finished) begin
      $display("cycle %0d: run %s finished, run %s follows", edge_count, test_name, then_name);
      test_name = then_name;
      case (then_name)
        "unscored": procedures.test_unscored();
        "renumber": procedures.test_renumber();
        "reset_events": procedures.test_reset_events();
        default: fail($sformatf("unknown test %s", then_name));
      endcase
    end
    $display("cycle %0d: run %s finished", edge_count, test_name);
    finish_bench();
  end
endmodule
