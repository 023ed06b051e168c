// Classifier ingress

module qps_ingress (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [109:0] in_descriptor,
  input  logic [15:0]  time_now,
  output logic         head_valid,
  output logic [125:0] head_entry,
  input  logic         head_take
);

  logic              accept;
  logic              port_valid;
  logic [125:0]      port_entry;
  logic [1:0][125:0] skid_entry;
  logic [1:0]        skid_clock;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_read_pointer;
  logic              skid_write_pointer;
  logic              skid_push;
  logic              skid_pop;
  logic [2:0]        pending_next;

  assign accept = in_valid && in_ready;

  // Port register with time stamp
  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clock) begin
    port_entry <= {time_now, in_descriptor};
  end

  // Present the oldest descriptor
  assign head_valid = (skid_count != 2'd0) || port_valid;
  assign head_entry = (skid_count != 2'd0) ? skid_entry[skid_read_pointer] : port_entry;

  // Park the port register when the lookup does not take it
  assign skid_push = port_valid && ((skid_count != 2'd0) || !head_take);
  assign skid_pop = head_take && (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // Skid storage
  for (genvar entry = 0; entry < 2; entry++) begin : skid
    logic [125:0] stored;

    qps_clock_gate u_gate (
      .clock       (clock),
      .enable      (skid_push && (skid_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clock (skid_clock[entry])
    );

    always_ff @(posedge skid_clock[entry]) begin
      stored <= port_entry;
    end

    assign skid_entry[entry] = stored;
  end

  // Skid pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  // Ready from a flop
  // Raise it only while the skid can still hold the port register and one more
  // descriptor, because the lookup may stall for the next two cycles.
  assign pending_next = {1'b0, skid_count_next} + {2'b00, accept};

  always_ff @(posedge clock) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= init_done && (pending_next <= 3'd1);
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

  skid_overflow : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(skid_push && !skid_pop && skid_count == 2'd2));

endmodule
