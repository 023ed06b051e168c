// Register port handshake, register clock side

module qps_register_port (
  input  logic        clock,
  input  logic        reset,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,
  output logic        request_level,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_write_data,
  input  logic        core_acknowledge,
  input  logic        core_busy,
  input  logic [31:0] core_read_data
);

  logic acknowledge_sync;
  logic busy_sync;
  logic start;
  logic finish;
  logic release_request;

  // Synchronize the core levels
  // Busy resets to 1, so that a register reset alone waits until the core has
  // finished whatever it took before.
  qps_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  qps_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  // Handshake steps
  assign start = !request_level && reg_request && !busy_sync && !acknowledge_sync;
  assign finish = request_level && !reg_acknowledge && acknowledge_sync;
  assign release_request = reg_acknowledge && !reg_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_level <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (release_request) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        reg_acknowledge <= 1'b1;
      end else if (release_request) begin
        reg_acknowledge <= 1'b0;
      end
    end
  end

  // Hold the request for the core
  always_ff @(posedge clock) begin
    if (start) begin
      hold_write <= reg_write;
      hold_address <= reg_address;
      hold_write_data <= reg_write_data;
    end
  end

  // Take the core's result once its acknowledge has crossed
  always_ff @(posedge clock) begin
    if (reset) begin
      reg_read_data <= 32'd0;
    end else if (finish) begin
      reg_read_data <= core_read_data;
    end
  end

endmodule
