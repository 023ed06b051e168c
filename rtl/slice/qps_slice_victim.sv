// Miss victim selection

module qps_slice_victim (
  input  logic [3:0]       valid,
  input  logic [3:0]       fenced,
  input  logic [3:0][15:0] score,
  output logic [3:0]       victim,
  output logic             all_fenced,
  output logic             live
);

  logic [3:0] open;
  logic [3:0] first_open;
  logic [3:0] least;
  logic [3:0] beats [4];

  // Prefer the lowest invalid way
  assign open = ~valid & ~fenced;
  assign first_open = open & (~open + 4'd1);

  // Compare every pair of ways at once
  // A way beats a later way on an equal score and an earlier way only on a lower one, so exactly one unfenced way wins.
  for (genvar i = 0; i < 4; i++) begin : g_way
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (i < j) begin : g_later
        assign beats[i][j] = fenced[j] | (score[i] <= score[j]);
      end else begin : g_earlier
        assign beats[i][j] = fenced[j] | (score[i] < score[j]);
      end
    end
    assign least[i] = ~fenced[i] & (&beats[i]);
  end

  // Choose the victim
  assign all_fenced = &fenced;
  assign victim = (|open) ? first_open : least;
  assign live = ~(|open) & (|(least & {score[3] != 16'd0, score[2] != 16'd0, score[1] != 16'd0, score[0] != 16'd0}));

endmodule
