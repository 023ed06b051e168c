// Reset synchronizer

module qps_reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] sync_stage;
  logic [1:0] delay_stage;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      sync_stage <= 2'b11;
    end else begin
      sync_stage <= {sync_stage[0], 1'b0};
    end
  end

  // Retime assertion too, so that every synchronous reset sees one timed edge
  always_ff @(posedge clock) begin
    delay_stage <= {delay_stage[0], sync_stage[1]};
  end

  // Give the tester direct control in scan
  assign reset = test_mode ? !reset_n_async : delay_stage[1];

endmodule
