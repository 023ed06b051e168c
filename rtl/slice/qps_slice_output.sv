// Slice verdict output

module qps_slice_output (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        pipeline_valid,
  input  logic [63:0] pipeline_data,
  input  logic        release_valid,
  input  logic [60:0] release_data,
  input  logic        credit_return,
  output logic [2:0]  output_count,
  output logic        send,
  output logic        verdict_valid,
  output logic [63:0] verdict_data
);

  localparam logic [1:0] CAUSE_RELEASED = 2'd2;

  logic        incoming_valid;
  logic [63:0] incoming_data;
  logic [2:0]  credits;
  logic        fifo_empty;
  logic        fifo_full;
  logic [63:0] fifo_head;
  logic        push;
  logic        pop;
  logic        data_clock;

  // Merge pipeline verdicts and releases
  // Pipeline verdicts arrive on odd cycles and releases on even ones.
  assign incoming_valid = pipeline_valid | release_valid;
  assign incoming_data = pipeline_valid ? pipeline_data : {release_data, 1'b1, CAUSE_RELEASED};

  // Send when the top has room
  assign send = (credits != 3'd0) & (~fifo_empty | incoming_valid);
  assign pop = send & ~fifo_empty;
  assign push = incoming_valid & ~(send & fifo_empty);

  // Queue verdicts that wait for credit
  qps_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) output_fifo (
    .clock     (clock),
    .reset     (reset),
    .test_enable (scan_enable),
    .push      (push),
    .push_data (incoming_data),
    .pop       (pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (output_count)
  );

  // Track credits for the top FIFO
  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - 3'(send) + 3'(credit_return);
    end
  end

  // Drive the verdict port
  always_ff @(posedge clock) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= send;
    end
  end

  qps_clock_gate data_gate (
    .clock       (clock),
    .enable      (send),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    verdict_data <= fifo_empty ? incoming_data : fifo_head;
  end

  // Arm the assertions once reset has been high for six cycles. The state before a reset is
  // undefined, and in a gate-level run a shorter high can come from registers that start at random.
  bit [2:0] reset_run;
  bit checks_armed;
  initial begin
    reset_run = 3'd0;
    checks_armed = 1'b0;
  end
  always @(posedge clock) begin
    reset_run <= !reset ? 3'd0 : (reset_run == 3'd6 ? 3'd6 : reset_run + 3'd1);
    if (reset && reset_run >= 3'd5) checks_armed <= 1'b1;
  end

  // Check the slot accounting
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(push && fifo_full));
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(pipeline_valid && release_valid));
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(credit_return && credits == 3'd4 && !send));

endmodule
