// Verdict merge

module qps_merge (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       verdict_valid,
  input  logic [3:0][63:0] verdict_data,
  output logic [3:0]       verdict_credit,
  output logic             qm_verdict_valid,
  input  logic             qm_verdict_ready,
  output logic [63:0]      qm_verdict
);

  logic [3:0]       arrival_valid;
  logic [3:0][63:0] arrival_data;
  logic [3:0]       queue_empty;
  logic [3:0]       queue_full;
  logic [3:0][63:0] queue_head;
  logic [3:0]       choice;
  logic [3:0]       grant;
  logic             stage_valid;
  logic [63:0]      stage_data;
  logic [63:0]      granted_data;
  logic             stage_clock;
  logic             stage_take;
  logic             stage_free;

  // Register slice outputs
  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_valid <= 4'b0000;
    end else begin
      arrival_valid <= verdict_valid;
    end
  end

  always_ff @(posedge clock) begin
    arrival_data <= verdict_data;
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

  // Queue verdicts per slice
  for (genvar slice = 0; slice < 4; slice++) begin : queue
    qps_fifo #(
      .WIDTH (64),
      .DEPTH (4)
    ) u_fifo (
      .clock     (clock),
      .reset     (reset),
      .test_enable (scan_en),
      .push      (arrival_valid[slice]),
      .push_data (arrival_data[slice]),
      .pop       (grant[slice]),
      .pop_data  (queue_head[slice]),
      .empty     (queue_empty[slice]),
      .full      (queue_full[slice]),
      .count     ()
    );

    credit_overrun : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(arrival_valid[slice] && queue_full[slice]));
  end

  // Pick a slice when the stage register will be free
  assign stage_free = !stage_valid || stage_take;

  qps_round_robin u_arbiter (
    .clock   (clock),
    .reset   (reset),
    .enable  (stage_free),
    .request (~queue_empty),
    .choice  (choice),
    .grant   (grant)
  );

  always_comb begin
    granted_data = 64'd0;
    for (int slice = 0; slice < 4; slice++) begin
      granted_data = granted_data | (choice[slice] ? queue_head[slice] : 64'd0);
    end
  end

  // Stage register toward the east edge
  qps_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (grant != 4'b0000),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= granted_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (grant != 4'b0000) || (stage_valid && !stage_take);
    end
  end

  // Return a credit for each freed entry
  always_ff @(posedge clock) begin
    if (reset) begin
      verdict_credit <= 4'b0000;
    end else begin
      verdict_credit <= grant;
    end
  end

  // Output skid
  qps_output_skid u_output_skid (
    .clock            (clock),
    .reset            (reset),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .stage_take       (stage_take),
    .qm_verdict_valid (qm_verdict_valid),
    .qm_verdict_ready (qm_verdict_ready),
    .qm_verdict       (qm_verdict)
  );

endmodule
