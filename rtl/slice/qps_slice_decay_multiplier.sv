// Way decay in carry-save form

module qps_slice_decay_multiplier (
  input  logic [15:0] now,
  input  logic [15:0] last_update,
  input  logic [11:0] rate,
  output logic [27:0] sum,
  output logic [27:0] carry
);

  logic [15:0]       elapsed;
  logic [11:0][27:0] partial;
  logic [7:0][27:0]  level1;
  logic [5:0][27:0]  level2;
  logic [3:0][27:0]  level3;
  logic [2:0][27:0]  level4;

  // Measure elapsed time, modulo 2^16
  assign elapsed = now - last_update;

  // Form partial products
  for (genvar i = 0; i < 12; i++) begin : g_partial
    assign partial[i] = rate[i] ? ({12'b0, elapsed} << i) : 28'b0;
  end

  // Compress twelve rows to eight
  for (genvar i = 0; i < 4; i++) begin : g_level1
    assign level1[2 * i] = partial[3 * i] ^ partial[3 * i + 1] ^ partial[3 * i + 2];
    assign level1[2 * i + 1] = ((partial[3 * i] & partial[3 * i + 1]) | (partial[3 * i] & partial[3 * i + 2]) | (partial[3 * i + 1] & partial[3 * i + 2])) << 1;
  end

  // Compress eight rows to six
  for (genvar i = 0; i < 2; i++) begin : g_level2
    assign level2[2 * i] = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
    assign level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2]) | (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
  end
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  // Compress six rows to four
  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign level3[2 * i] = level2[3 * i] ^ level2[3 * i + 1] ^ level2[3 * i + 2];
    assign level3[2 * i + 1] = ((level2[3 * i] & level2[3 * i + 1]) | (level2[3 * i] & level2[3 * i + 2]) | (level2[3 * i + 1] & level2[3 * i + 2])) << 1;
  end

  // Compress four rows to three
  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  assign level4[2] = level3[3];

  // Compress three rows to two
  // Every row is nonnegative and the product is below 2^28, so no carry leaves bit 27.
  assign sum = level4[0] ^ level4[1] ^ level4[2];
  assign carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;

endmodule
