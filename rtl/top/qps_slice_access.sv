// Slice register access path

module qps_slice_access (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             request,
  input  logic             write,
  input  logic [13:0]      address,
  input  logic [31:0]      write_data,
  output logic             done,
  output logic [31:0]      read_data,
  output logic [3:0]       access_valid,
  output logic             access_write,
  output logic [11:0]      access_address,
  output logic [31:0]      access_write_data,
  input  logic [3:0]       access_done,
  input  logic [3:0][31:0] access_read_data
);

  logic             bus_clock;
  logic [3:0]       returned;
  logic [3:0][31:0] returned_data;

  // Pulse the selected slice
  always_ff @(posedge clock) begin
    if (reset) begin
      access_valid <= 4'b0000;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        access_valid[slice] <= request && (address[13:12] == 2'(slice));
      end
    end
  end

  // Shared request bus
  qps_clock_gate u_bus_gate (
    .clock       (clock),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    access_write <= write;
    access_address <= address[11:0];
    access_write_data <= write_data;
  end

  // Register slice results
  always_ff @(posedge clock) begin
    if (reset) begin
      returned <= 4'b0000;
    end else begin
      returned <= access_done;
    end
  end

  always_ff @(posedge clock) begin
    returned_data <= access_read_data;
  end

  // Only one access is open at a time, so the results can be ORed.
  assign done = returned != 4'b0000;

  always_comb begin
    read_data = 32'd0;
    for (int slice = 0; slice < 4; slice++) begin
      read_data = read_data | (returned[slice] ? returned_data[slice] : 32'd0);
    end
  end

endmodule
