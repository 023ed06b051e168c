// Redirect fence contexts

module qps_slice_fence #(
  parameter int FENCE_CONTEXTS = 8
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,
  input  logic                            lookup_valid,
  input  logic [7:0]                      lookup_set,
  output logic [3:0]                      lookup_fenced,
  output logic [3:0][FENCE_CONTEXTS-1:0]  lookup_context,
  input  logic [FENCE_CONTEXTS-1:0]       pending_holds,
  output logic [FENCE_CONTEXTS-1:0]       free_context,
  output logic                            context_available,
  input  logic                            allocate_candidate,
  input  logic                            allocate,
  input  logic [10:0]                     allocate_flow,
  input  logic [7:0]                      allocate_set,
  input  logic [1:0]                      allocate_way,
  input  logic [15:0]                     allocate_sequence,
  input  logic                            low_latency_pass,
  input  logic                            append,
  input  logic [FENCE_CONTEXTS-1:0]       append_context,
  input  logic [6:0]                      append_entry,
  output logic                            append_link,
  output logic [6:0]                      append_tail,
  input  logic                            dequeue_valid,
  input  logic [10:0]                     dequeue_flow,
  input  logic [15:0]                     dequeue_sequence,
  input  logic                            tick,
  input  logic [15:0]                     hold_limit,
  input  logic                            hold_limit_written,
  output logic [4:0]                      timer_drains,
  output logic                            release_request,
  input  logic                            release_grant,
  output logic [6:0]                      release_entry,
  input  logic [6:0]                      release_next,
  output logic [4:0]                      busy_count
);

  logic [FENCE_CONTEXTS-1:0]        busy;
  logic [FENCE_CONTEXTS-1:0]        drained;
  logic [FENCE_CONTEXTS-1:0]        empty;
  logic [FENCE_CONTEXTS-1:0][6:0]   head;
  logic [FENCE_CONTEXTS-1:0][6:0]   tail;
  logic [FENCE_CONTEXTS-1:0][15:0]  timer;
  logic [FENCE_CONTEXTS-1:0]        set_match;
  logic [FENCE_CONTEXTS-1:0]        dequeue_match;
  logic [FENCE_CONTEXTS-1:0]        timer_expired;
  logic [FENCE_CONTEXTS-1:0]        counting;
  logic [FENCE_CONTEXTS-1:0]        allocate_select;
  logic [FENCE_CONTEXTS-1:0]        append_select;
  logic [FENCE_CONTEXTS-1:0]        ready;
  logic [FENCE_CONTEXTS-1:0]        release_select;
  logic [FENCE_CONTEXTS-1:0]        free_now;
  logic                             timer_clock;
  logic [4:0]                       timer_drain_count;
  logic [FENCE_CONTEXTS-1:0]        release_candidate;
  logic [FENCE_CONTEXTS-1:0]        served_above;
  logic [FENCE_CONTEXTS-1:0]        candidate_above;
  logic [FENCE_CONTEXTS-1:0]        ready_above;
  logic [FENCE_CONTEXTS-1:0]        first_above;
  logic [FENCE_CONTEXTS-1:0]        first_ready;
  logic [6:0]                       first_above_head;
  logic [6:0]                       first_ready_head;
  logic                             any_above;
  logic                             any_ready;
  logic [15:0]                      older_count;
  logic [15:0]                      newer_count;
  logic [15:0]                      older_next;
  logic [15:0]                      newer_next;
  logic                             older_full;
  logic                             newer_full;
  logic                             older_decrement;
  logic                             newer_decrement;
  logic                             newer_increment;
  logic [15:0]                      epoch_timer;
  logic                             epoch_end;
  logic                             in_flight_zero;
  logic                             event_flow_match;
  /* verilator lint_off UNUSEDSIGNAL */
  // Serial order needs only the sign of the difference.
  logic [15:0]                      event_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                             event_shows_drain;

  // Reserve the lowest free context
  always_comb begin
    free_context = '0;
    context_available = 1'b0;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      free_context[c] = ~busy[c] & ~context_available;
      context_available = context_available | ~busy[c];
    end
  end

  assign allocate_select = allocate ? free_context : '0;

  for (genvar c = 0; c < FENCE_CONTEXTS; c++) begin : g_context
    logic        allocation_clock;
    logic        list_clock;
    logic [10:0] flow;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [15:0] recorded;
    /* verilator lint_off UNUSEDSIGNAL */
    // Serial order needs only the sign of the difference.
    logic [15:0] sequence_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  list_head;
    logic [6:0]  list_tail;
    logic        list_empty;

    // Record the fenced entry
    // The sanction is decided too late for a clock gate, which is clocked
    // ahead of its registers, so a free context records every candidate.
    // Its fields are read only once it is busy.
    qps_clock_gate allocation_gate (
      .clock       (clock),
      .enable      (allocate_candidate & free_context[c]),
      .test_enable (scan_enable),
      .gated_clock (allocation_clock)
    );

    always_ff @(posedge allocation_clock) begin
      flow <= allocate_flow;
      set <= allocate_set;
      way <= allocate_way;
      recorded <= allocate_sequence;
    end

    // Match the looked-up set
    assign set_match[c] = busy[c] & (set == lookup_set);

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign lookup_context[w][c] = set_match[c] & (way == 2'(w));
    end

    // Match the dequeue event
    assign sequence_distance = dequeue_sequence - recorded;
    assign dequeue_match[c] = dequeue_valid & busy[c] & ~drained[c] & (flow == dequeue_flow) & ~sequence_distance[15];

    // Expire the hold timer
    assign counting[c] = tick & busy[c] & ~drained[c];
    assign timer_expired[c] = counting[c] & ({1'b0, timer[c]} + 17'd1 >= {1'b0, hold_limit});

    // Keep the list head and tail
    // Appends come at the end of even cycles and releases at the end of odd ones, so at most one of the three updates occurs.
    qps_clock_gate list_gate (
      .clock       (clock),
      .enable      ((allocate_candidate & free_context[c]) | append_select[c] | release_select[c]),
      .test_enable (scan_enable),
      .gated_clock (list_clock)
    );

    always_ff @(posedge list_clock) begin
      if (allocate_select[c]) begin
        list_empty <= 1'b1;
      end else if (append_select[c]) begin
        list_tail <= append_entry;
        if (list_empty) list_head <= append_entry;
        list_empty <= 1'b0;
      end else if (list_head == list_tail) begin
        list_empty <= 1'b1;
      end else begin
        list_head <= release_next;
      end
    end

    assign head[c] = list_head;
    assign tail[c] = list_tail;
    assign empty[c] = list_empty;
  end

  for (genvar w = 0; w < 4; w++) begin : g_fenced
    assign lookup_fenced[w] = |lookup_context[w];
  end

  // Count time units since allocation
  qps_clock_gate timer_gate (
    .clock       (clock),
    .enable      (tick | allocate_candidate),
    .test_enable (scan_enable),
    .gated_clock (timer_clock)
  );

  always_ff @(posedge timer_clock) begin
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      if (allocate_select[c]) timer[c] <= '0;
      else if (counting[c]) timer[c] <= timer[c] + 16'd1;
    end
  end

  // Count low-latency verdicts still in flight
  // A verdict to the low-latency queue counts until the dequeue event of its
  // packet arrives. At zero every recorded packet has left, whichever event
  // showed it, so each busy context drains. Verdicts count in the newer of
  // two epochs of HOLD_LIMIT time units, and an event is taken from the older
  // count first. At each epoch end every packet of the older epoch has left,
  // so what remains of its count stands for lost events and is dropped. A
  // full count takes nothing more until its epoch is dropped, because one
  // taken from a saturated count could reach zero early.
  //
  // The older part starts full after reset. The queue manager can still hold
  // packets of verdicts from before the reset, and their events, which come
  // within the first epoch, would take the places of later verdicts.
  //
  // A new hold limit restarts the epoch. Time units counted before it can be
  // shorter than the units that the new limit is meant for, and an epoch cut
  // short would drop places of packets still in flight.
  assign epoch_end = tick & ~hold_limit_written & ({1'b0, epoch_timer} + 17'd1 >= {1'b0, hold_limit});
  assign older_full = older_count == '1;
  assign newer_full = newer_count == '1;
  assign older_decrement = dequeue_valid & (older_count != '0) & ~older_full;
  assign newer_decrement = dequeue_valid & (older_count == '0) & (newer_count != '0) & ~newer_full;
  assign newer_increment = low_latency_pass & ~newer_full;
  assign in_flight_zero = (older_count == '0) & (newer_count == '0);

  always_comb begin
    if (epoch_end) begin
      older_next = newer_count - 16'(newer_decrement);
      newer_next = 16'(low_latency_pass);
    end else begin
      older_next = older_count - 16'(older_decrement);
      newer_next = newer_count - 16'(newer_decrement) + 16'(newer_increment);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      older_count <= '1;
      newer_count <= '0;
      epoch_timer <= '0;
    end else begin
      older_count <= older_next;
      newer_count <= newer_next;
      if (epoch_end | hold_limit_written) epoch_timer <= '0;
      else if (tick) epoch_timer <= epoch_timer + 16'd1;
    end
  end

  // Compare the event of the reservation cycle
  // A new context is not yet busy, so it would miss this event.
  assign event_flow_match = dequeue_flow == allocate_flow;
  assign event_distance = dequeue_sequence - allocate_sequence;
  assign event_shows_drain = dequeue_valid & event_flow_match & ~event_distance[15];

  // Drain on a dequeue event, an empty count or timer expiry
  always_ff @(posedge clock) begin
    drained <= ((drained | dequeue_match | timer_expired | (in_flight_zero ? busy : '0)) & ~allocate_select)
               | ((in_flight_zero | event_shows_drain) ? allocate_select : '0);
  end

  // Count timer drains a cycle later
  always_comb begin
    timer_drain_count = '0;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      if (timer_expired[c] & ~dequeue_match[c] & ~in_flight_zero) timer_drain_count = timer_drain_count + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      timer_drains <= '0;
    end else begin
      timer_drains <= timer_drain_count;
    end
  end

  // Append a hold to its list
  assign append_select = append ? append_context : '0;

  always_comb begin
    append_tail = '0;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      if (append_context[c]) append_tail = append_tail | tail[c];
    end
  end

  assign append_link = |(append_context & ~empty);

  // Find the drained lists that wait
  assign ready = busy & drained & ~empty;

  // Serve drained contexts round robin
  // The first ready context above the one served last is taken, else the first ready one. Both searches and their head selects run side by side, so that only the final choice waits for the other.
  assign ready_above = ready & served_above;

  always_comb begin
    first_above = '0;
    first_ready = '0;
    first_above_head = '0;
    first_ready_head = '0;
    any_above = 1'b0;
    any_ready = 1'b0;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      first_above[c] = ready_above[c] & ~any_above;
      first_ready[c] = ready[c] & ~any_ready;
      first_above_head = first_above_head | (first_above[c] ? head[c] : 7'd0);
      first_ready_head = first_ready_head | (first_ready[c] ? head[c] : 7'd0);
      any_above = any_above | ready_above[c];
      any_ready = any_ready | ready[c];
    end
  end

  // Choose the release a cycle ahead
  // Releases are granted on odd cycles. A list that is ready on the even cycle before keeps its head until then, because appends change only the tail of a list that is not empty.
  always_ff @(posedge clock) begin
    if (reset) begin
      release_candidate <= '0;
    end else begin
      release_candidate <= any_above ? first_above : first_ready;
    end
  end

  always_ff @(posedge clock) begin
    release_entry <= any_above ? first_above_head : first_ready_head;
  end

  assign release_request = |release_candidate;
  assign release_select = release_grant ? release_candidate : '0;

  // Remember the context served last
  // After reset no context is above it, so the search starts at context 0.
  always_comb begin
    candidate_above = '0;
    for (int c = 1; c < FENCE_CONTEXTS; c++) begin
      candidate_above[c] = candidate_above[c - 1] | release_candidate[c - 1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      served_above <= '0;
    end else if (release_grant) begin
      served_above <= candidate_above;
    end
  end

  // Free a drained, empty context with no hold in flight
  // The set match covers the descriptor in its lookup cycle, whose fence mask is registered at the end of it.
  assign free_now = busy & drained & empty & ~pending_holds & ~(lookup_valid ? set_match : '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= (busy | allocate_select) & ~free_now;
    end
  end

  always_comb begin
    busy_count = '0;
    for (int c = 0; c < FENCE_CONTEXTS; c++) begin
      busy_count = busy_count + 5'(busy[c]);
    end
  end

endmodule
