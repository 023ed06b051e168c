// Verdict output skid

module qps_output_skid (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stage_valid,
  input  logic [63:0] stage_data,
  output logic        stage_take,
  output logic        qm_verdict_valid,
  input  logic        qm_verdict_ready,
  output logic [63:0] qm_verdict
);

  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_clock;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             read_pointer;
  logic             write_pointer;
  logic             push;
  logic             consume;

  // Fill a free entry without looking at qm_verdict_ready
  // Only the count, the read pointer and the valid flop see the late ready
  // input, and the verdict leaves through a select driven by the read pointer.
  assign stage_take = count != 2'd2;
  assign push = stage_valid && stage_take;
  assign consume = qm_verdict_valid && qm_verdict_ready;
  assign count_next = count + {1'b0, push} - {1'b0, consume};

  for (genvar entry = 0; entry < 2; entry++) begin : buffer
    logic [63:0] stored;

    qps_clock_gate u_gate (
      .clock       (clock),
      .enable      (push && (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clock (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= stage_data;
    end

    assign entry_data[entry] = stored;
  end

  assign qm_verdict = entry_data[read_pointer];

  // Occupancy
  always_ff @(posedge clock) begin
    if (reset) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      qm_verdict_valid <= 1'b0;
    end else begin
      count <= count_next;
      qm_verdict_valid <= count_next != 2'd0;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (consume) begin
        read_pointer <= !read_pointer;
      end
    end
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

  valid_matches_count : assert property (@(posedge clock) disable iff (reset || !checks_armed) qm_verdict_valid == (count != 2'd0));

endmodule
