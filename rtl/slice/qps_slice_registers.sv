// Slice register block

module qps_slice_registers (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        access_pending,
  input  logic        issue_access,
  output logic        access_write,
  output logic [11:0] access_address,
  input  logic        s1_access,
  input  logic        s4_access,
  input  logic [63:0] table_entry,
  output logic        access_done,
  output logic [31:0] access_read_data,
  input  logic [4:0]  busy_count,
  input  logic [7:0]  free_count,
  input  logic        unfenced_sanction,
  input  logic        stale_redirect,
  input  logic [4:0]  timer_drains,
  input  logic        reserve_wait,
  output logic [31:0] salt,
  output logic [15:0] hold_limit,
  output logic        hold_limit_written
);

  localparam logic [11:0] STATUS = 12'h800;
  localparam logic [11:0] SALT = 12'h801;
  localparam logic [11:0] HOLD_LIMIT = 12'h802;
  localparam logic [11:0] UNFENCED_SANCTIONS = 12'h803;
  localparam logic [11:0] TIMER_DRAINS = 12'h804;
  localparam logic [11:0] STALE_REDIRECTS = 12'h805;
  localparam logic [11:0] RESERVE_STALLS = 12'h806;

  logic        request_clock;
  logic        setting_clock;
  logic        counter_clock;
  logic        result_clock;
  logic [31:0] access_write_data;
  logic        register_write;
  logic        timer_sticky;
  logic [15:0] unfenced_sanctions;
  logic [15:0] timer_drain_count;
  logic [15:0] stale_redirects;
  logic [15:0] reserve_stalls;
  logic [16:0] timer_drain_total;
  logic        counter_update;
  logic [31:0] read_value;

  // Hold the request until it completes
  // The top starts one access at a time and waits for access_done.
  qps_clock_gate request_gate (
    .clock       (clock),
    .enable      (request_valid),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_write_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= request_valid | (access_pending & ~issue_access);
    end
  end

  // Write settings in stage 1
  // The next operation issues two cycles later and so sees the new salt.
  assign register_write = s1_access & access_write;

  qps_clock_gate setting_gate (
    .clock       (clock),
    .enable      (reset | register_write),
    .test_enable (scan_enable),
    .gated_clock (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    if (reset) begin
      salt <= 32'h9E37_79B9;
      hold_limit <= 16'd10000;
    end else begin
      if (access_address == SALT) salt <= access_write_data;
      if (access_address == HOLD_LIMIT) hold_limit <= access_write_data[15:0];
    end
  end

  // Flag a new hold limit
  // The flag is high in the first cycle that shows the new value.
  always_ff @(posedge clock) begin
    if (reset) begin
      hold_limit_written <= 1'b0;
    end else begin
      hold_limit_written <= register_write & (access_address == HOLD_LIMIT);
    end
  end

  // Set and clear the timer flag
  always_ff @(posedge clock) begin
    if (reset) begin
      timer_sticky <= 1'b0;
    end else if (timer_drains != 5'd0) begin
      timer_sticky <= 1'b1;
    end else if (register_write & (access_address == STATUS) & access_write_data[0]) begin
      timer_sticky <= 1'b0;
    end
  end

  // Count fence events, saturating
  assign counter_update = reset | unfenced_sanction | stale_redirect | (timer_drains != 5'd0) | reserve_wait;
  assign timer_drain_total = {1'b0, timer_drain_count} + {12'b0, timer_drains};

  qps_clock_gate counter_gate (
    .clock       (clock),
    .enable      (counter_update),
    .test_enable (scan_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (reset) begin
      unfenced_sanctions <= '0;
      timer_drain_count <= '0;
      stale_redirects <= '0;
      reserve_stalls <= '0;
    end else begin
      if (unfenced_sanction & ~&unfenced_sanctions) unfenced_sanctions <= unfenced_sanctions + 16'd1;
      timer_drain_count <= timer_drain_total[16] ? 16'hFFFF : timer_drain_total[15:0];
      if (stale_redirect & ~&stale_redirects) stale_redirects <= stale_redirects + 16'd1;
      if (reserve_wait & ~&reserve_stalls) reserve_stalls <= reserve_stalls + 16'd1;
    end
  end

  // Read in stage 4
  // The table entry there already carries every write issued before the read.
  always_comb begin
    if (~access_address[11]) begin
      read_value = access_address[0] ? table_entry[63:32] : table_entry[31:0];
    end else begin
      case (access_address)
        STATUS:             read_value = {8'd0, free_count, 3'd0, busy_count, 7'd0, timer_sticky};
        SALT:               read_value = salt;
        HOLD_LIMIT:         read_value = {16'd0, hold_limit};
        UNFENCED_SANCTIONS: read_value = {16'd0, unfenced_sanctions};
        TIMER_DRAINS:       read_value = {16'd0, timer_drain_count};
        STALE_REDIRECTS:    read_value = {16'd0, stale_redirects};
        RESERVE_STALLS:     read_value = {16'd0, reserve_stalls};
        default:            read_value = '0;
      endcase
    end
  end

  // Complete the access
  always_ff @(posedge clock) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= s4_access;
    end
  end

  qps_clock_gate result_gate (
    .clock       (clock),
    .enable      (s4_access),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    access_read_data <= read_value;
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

  // Check one access at a time
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(request_valid && access_pending));

endmodule
