// Dispatch to the slices

module qps_dispatch (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lookup_valid,
  input  logic [164:0] lookup_entry,
  output logic         lookup_take,
  output logic [3:0]   dispatch_valid,
  output logic [109:0] dispatch_descriptor,
  output logic [38:0]  dispatch_config,
  output logic [15:0]  dispatch_stamp,
  input  logic [3:0]   dispatch_credit
);

  logic [3:0]      credit_return;
  logic [3:0][2:0] credit_count;
  logic [1:0]      owner;
  logic [3:0]      send;
  logic            bus_clock;

  // Owner slice from the service flow
  assign owner = lookup_entry[2:1];
  assign lookup_take = lookup_valid && (credit_count[owner] != 3'd0);

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      send[slice] = lookup_take && (owner == 2'(slice));
    end
  end

  // Register returned credits
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return <= 4'b0000;
    end else begin
      credit_return <= dispatch_credit;
    end
  end

  // Count credits, four per slice
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit_count[slice] <= 3'd4;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit_count[slice] <= credit_count[slice] + {2'b00, credit_return[slice]} - {2'b00, send[slice]};
      end
    end
  end

  // Broadcast bus
  always_ff @(posedge clock) begin
    if (reset) begin
      dispatch_valid <= 4'b0000;
    end else begin
      dispatch_valid <= send;
    end
  end

  qps_clock_gate u_bus_gate (
    .clock       (clock),
    .enable      (lookup_take),
    .test_enable (scan_en),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    dispatch_config <= lookup_entry[164:126];
    dispatch_stamp <= lookup_entry[125:110];
    dispatch_descriptor <= lookup_entry[109:0];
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

  for (genvar slice = 0; slice < 4; slice++) begin : check
    credit_range : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_count[slice] <= 3'd4);
  end

endmodule
