// Flow key hash

module qps_slice_hash (
  input  logic [31:0] digest,
  input  logic [10:0] service_flow,
  input  logic [31:0] salt,
  output logic [7:0]  set,
  output logic [13:0] tag
);

  logic [31:0] mixed;

  // Mix digest, salt and service flow
  assign mixed = digest ^ salt ^ {service_flow, service_flow, service_flow[10:1]};

  // Fold into set index and tag
  assign set = mixed[7:0] ^ mixed[31:24];
  assign tag = mixed[21:8] ^ {4'b0, mixed[31:22]};

endmodule
