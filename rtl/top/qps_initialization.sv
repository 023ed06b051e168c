// Initialization sequencer

module qps_initialization (
  input  logic        clock,
  input  logic        reset,
  output logic        init_done,
  output logic [10:0] init_index
);

  // Step through every configuration word once
  always_ff @(posedge clock) begin
    if (reset) begin
      init_index <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 11'd1;
      if (init_index == 11'd2047) begin
        init_done <= 1'b1;
      end
    end
  end

endmodule
