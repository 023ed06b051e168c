// Round-robin arbiter

module qps_round_robin (
  input  logic       clock,
  input  logic       reset,
  input  logic       enable,
  input  logic [3:0] request,
  output logic [3:0] choice,
  output logic [3:0] grant
);

  logic [1:0] last_winner;
  logic [1:0] candidate;
  logic [1:0] winner;
  logic       found;

  // Search from the requester after the last winner
  // The choice does not depend on the enable, so that a data select driven by
  // it stays off the enable's path.
  always_comb begin
    choice = 4'b0000;
    winner = last_winner;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_winner + 2'(step);
      if (!found && request[candidate]) begin
        choice[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  assign grant = enable ? choice : 4'b0000;

  // Remember the winner
  always_ff @(posedge clock) begin
    if (reset) begin
      last_winner <= 2'd3;
    end else if (enable) begin
      last_winner <= winner;
    end
  end

endmodule
