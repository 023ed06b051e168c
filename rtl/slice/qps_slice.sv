// Queue protection slice

module qps_slice #(
  parameter int FENCE_CONTEXTS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         dispatch_valid,
  input  logic [109:0] dispatch_descriptor,
  input  logic [38:0]  dispatch_config,
  input  logic [15:0]  dispatch_stamp,
  output logic         dispatch_credit,
  input  logic [15:0]  time_now,
  output logic         verdict_valid,
  output logic [63:0]  verdict_data,
  input  logic         verdict_credit,
  output logic         event_valid,
  output logic [10:0]  event_flow,
  output logic         event_sanction,
  output logic         event_collision,
  input  logic         dequeue_valid,
  input  logic [10:0]  dequeue_flow,
  input  logic [15:0]  dequeue_sequence,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis and the reset synchronizer in the top handles test mode.
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Core reset
  logic         reset;

  // Port registers
  logic         dispatch_valid_port;
  logic [164:0] dispatch_entry_port;
  logic [15:0]  time_port;
  logic         time_previous_unit;
  logic         time_previous_sweep;
  logic         verdict_credit_port;
  logic         dequeue_valid_port;
  logic [10:0]  dequeue_flow_port;
  logic [15:0]  dequeue_sequence_port;
  logic         access_valid_port;
  logic         access_write_port;
  logic [11:0]  access_address_port;
  logic [31:0]  access_write_data_port;
  logic         tick;
  logic         sweep_request;

  // Issue
  logic         init_active;
  logic [7:0]   init_index;
  logic         issue_slot;
  logic         issue_descriptor;
  logic         issue_sweep;
  logic         issue_access;
  logic [164:0] issue_entry;
  logic [9:0]   visit_index;
  logic         release_grant;
  logic         reserve_wait;

  // Registers
  logic         access_pending;
  logic         held_write;
  logic [11:0]  held_address;
  logic [31:0]  salt;
  logic [15:0]  hold_limit;
  logic         hold_limit_written;

  // Pipeline
  logic                            s1_access;
  logic                            s4_access;
  logic [63:0]                     table_entry;
  logic                            lookup_valid;
  logic [7:0]                      lookup_set;
  logic [3:0]                      lookup_fenced;
  logic [3:0][FENCE_CONTEXTS-1:0]  lookup_context;
  logic [FENCE_CONTEXTS-1:0]       free_context;
  logic                            context_available;
  logic [FENCE_CONTEXTS-1:0]       pending_holds;
  logic         allocate_candidate;
  logic         allocate;
  logic [10:0]                     allocate_flow;
  logic [7:0]                      allocate_set;
  logic [1:0]                      allocate_way;
  logic [15:0]                     allocate_sequence;
  logic                            low_latency_pass;
  logic                            hold_valid;
  logic [FENCE_CONTEXTS-1:0]       hold_context;
  logic [60:0]                     hold_data;
  logic [1:0]                      holds_known;
  logic                            hold_decided;
  logic                            hold_behind;
  logic [1:0]                      verdicts_in_flight;
  logic                            pipeline_verdict_valid;
  logic [63:0]                     pipeline_verdict_data;
  logic                            unfenced_sanction;
  logic                            stale_redirect;

  // Fence and hold buffer
  logic         append_link;
  logic [6:0]   append_tail;
  logic [6:0]   append_entry;
  logic [4:0]   timer_drains;
  logic         release_request;
  logic [6:0]   release_entry;
  logic [6:0]   release_next;
  logic         release_valid;
  logic [60:0]  release_data;
  logic [7:0]   free_count;
  logic [4:0]   busy_count;

  // Output
  logic [2:0]   output_count;
  logic         verdict_send;

  // Register the reset
  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  // Register the input ports
  always_ff @(posedge clk_core) begin
    if (reset) begin
      dispatch_valid_port <= 1'b0;
      verdict_credit_port <= 1'b0;
      dequeue_valid_port <= 1'b0;
      access_valid_port <= 1'b0;
      time_port <= '0;
      time_previous_unit <= 1'b0;
      time_previous_sweep <= 1'b0;
    end else begin
      dispatch_valid_port <= dispatch_valid;
      verdict_credit_port <= verdict_credit;
      dequeue_valid_port <= dequeue_valid;
      access_valid_port <= access_valid;
      time_port <= time_now;
      time_previous_unit <= time_port[0];
      time_previous_sweep <= time_port[4];
    end
  end

  always_ff @(posedge clk_core) begin
    dispatch_entry_port <= {dispatch_descriptor, dispatch_config, dispatch_stamp};
    dequeue_flow_port <= dequeue_flow;
    dequeue_sequence_port <= dequeue_sequence;
    access_write_port <= access_write;
    access_address_port <= access_address;
    access_write_data_port <= access_write_data;
  end

  // Detect a new time unit and every sixteenth one
  assign tick = time_port[0] ^ time_previous_unit;
  assign sweep_request = time_port[4] ^ time_previous_sweep;

  // Issue operations
  qps_slice_issue issue (
    .clock              (clk_core),
    .reset              (reset),
    .scan_enable        (scan_en),
    .dispatch_valid     (dispatch_valid_port),
    .dispatch_entry     (dispatch_entry_port),
    .dispatch_credit    (dispatch_credit),
    .sweep_request      (sweep_request),
    .access_pending     (access_pending),
    .free_count         (free_count),
    .holds_known        (holds_known),
    .hold_decided       (hold_decided),
    .hold_behind        (hold_behind),
    .verdicts_in_flight (verdicts_in_flight),
    .output_count       (output_count),
    .verdict_send       (verdict_send),
    .release_request    (release_request),
    .init_active        (init_active),
    .init_index         (init_index),
    .issue_slot         (issue_slot),
    .issue_descriptor   (issue_descriptor),
    .issue_sweep        (issue_sweep),
    .issue_access       (issue_access),
    .issue_entry        (issue_entry),
    .visit_index        (visit_index),
    .release_grant      (release_grant),
    .reserve_wait       (reserve_wait)
  );

  // Score and decide
  qps_slice_pipeline #(
    .FENCE_CONTEXTS (FENCE_CONTEXTS)
  ) pipeline (
    .clock              (clk_core),
    .reset              (reset),
    .scan_enable        (scan_en),
    .init_active        (init_active),
    .init_index         (init_index),
    .issue_slot         (issue_slot),
    .issue_descriptor   (issue_descriptor),
    .issue_sweep        (issue_sweep),
    .issue_access       (issue_access),
    .issue_entry        (issue_entry),
    .visit_index        (visit_index),
    .time_now           (time_port),
    .salt               (salt),
    .access_write       (held_write),
    .access_address     (held_address),
    .s1_access          (s1_access),
    .s4_access          (s4_access),
    .table_entry        (table_entry),
    .lookup_valid       (lookup_valid),
    .lookup_set         (lookup_set),
    .lookup_fenced      (lookup_fenced),
    .lookup_context     (lookup_context),
    .free_context       (free_context),
    .context_available  (context_available),
    .pending_holds      (pending_holds),
    .allocate_candidate (allocate_candidate),
    .allocate           (allocate),
    .allocate_flow      (allocate_flow),
    .allocate_set       (allocate_set),
    .allocate_way       (allocate_way),
    .allocate_sequence  (allocate_sequence),
    .low_latency_pass   (low_latency_pass),
    .hold_valid         (hold_valid),
    .hold_context       (hold_context),
    .hold_data          (hold_data),
    .holds_known        (holds_known),
    .hold_decided       (hold_decided),
    .hold_behind        (hold_behind),
    .verdicts_in_flight (verdicts_in_flight),
    .verdict_valid      (pipeline_verdict_valid),
    .verdict_data       (pipeline_verdict_data),
    .event_valid        (event_valid),
    .event_flow         (event_flow),
    .event_sanction     (event_sanction),
    .event_collision    (event_collision),
    .unfenced_sanction  (unfenced_sanction),
    .stale_redirect     (stale_redirect)
  );

  // Fence sanctioned flows
  qps_slice_fence #(
    .FENCE_CONTEXTS (FENCE_CONTEXTS)
  ) fence (
    .clock             (clk_core),
    .reset             (reset),
    .scan_enable       (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_fenced     (lookup_fenced),
    .lookup_context    (lookup_context),
    .pending_holds     (pending_holds),
    .free_context      (free_context),
    .context_available (context_available),
    .allocate_candidate (allocate_candidate),
    .allocate          (allocate),
    .allocate_flow     (allocate_flow),
    .allocate_set      (allocate_set),
    .allocate_way      (allocate_way),
    .allocate_sequence (allocate_sequence),
    .low_latency_pass  (low_latency_pass),
    .append            (hold_valid),
    .append_context    (hold_context),
    .append_entry      (append_entry),
    .append_link       (append_link),
    .append_tail       (append_tail),
    .dequeue_valid     (dequeue_valid_port),
    .dequeue_flow      (dequeue_flow_port),
    .dequeue_sequence  (dequeue_sequence_port),
    .tick              (tick),
    .hold_limit        (hold_limit),
    .hold_limit_written (hold_limit_written),
    .timer_drains      (timer_drains),
    .release_request   (release_request),
    .release_grant     (release_grant),
    .release_entry     (release_entry),
    .release_next      (release_next),
    .busy_count        (busy_count)
  );

  // Hold fenced descriptors
  qps_slice_hold_buffer hold_buffer (
    .clock         (clk_core),
    .reset         (reset),
    .scan_enable   (scan_en),
    .init_active   (init_active),
    .init_index    (init_index),
    .append        (hold_valid),
    .append_link   (append_link),
    .append_tail   (append_tail),
    .append_data   (hold_data),
    .append_entry  (append_entry),
    .release_grant (release_grant),
    .release_entry (release_entry),
    .release_next  (release_next),
    .release_valid (release_valid),
    .release_data  (release_data),
    .free_count    (free_count)
  );

  // Serve register accesses
  qps_slice_registers registers (
    .clock              (clk_core),
    .reset              (reset),
    .scan_enable        (scan_en),
    .request_valid      (access_valid_port),
    .request_write      (access_write_port),
    .request_address    (access_address_port),
    .request_write_data (access_write_data_port),
    .access_pending     (access_pending),
    .issue_access       (issue_access),
    .access_write       (held_write),
    .access_address     (held_address),
    .s1_access          (s1_access),
    .s4_access          (s4_access),
    .table_entry        (table_entry),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .busy_count         (busy_count),
    .free_count         (free_count),
    .unfenced_sanction  (unfenced_sanction),
    .stale_redirect     (stale_redirect),
    .timer_drains       (timer_drains),
    .reserve_wait       (reserve_wait),
    .salt               (salt),
    .hold_limit         (hold_limit),
    .hold_limit_written (hold_limit_written)
  );

  // Send verdicts to the top
  qps_slice_output verdict_output (
    .clock          (clk_core),
    .reset          (reset),
    .scan_enable    (scan_en),
    .pipeline_valid (pipeline_verdict_valid),
    .pipeline_data  (pipeline_verdict_data),
    .release_valid  (release_valid),
    .release_data   (release_data),
    .credit_return  (verdict_credit_port),
    .output_count   (output_count),
    .send           (verdict_send),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data)
  );

  // Tie off scan until chains are inserted
  assign scan_out = 4'b0000;

endmodule
