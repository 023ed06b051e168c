// Register block, core side

module qps_register_block (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        request_level,
  input  logic        hold_write,
  input  logic [15:0] hold_address,
  input  logic [31:0] hold_write_data,
  output logic        acknowledge_level,
  output logic        busy_level,
  output logic [31:0] read_data,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_write_data,
  output logic        config_request,
  input  logic        config_done,
  input  logic [31:0] config_read_data,
  output logic        counter_request,
  input  logic        counter_done,
  input  logic [31:0] counter_read_data,
  output logic        slice_request,
  input  logic        slice_done,
  input  logic [31:0] slice_read_data,
  output logic [15:0] prescale,
  input  logic [15:0] time_now,
  input  logic [15:0] lost_events,
  input  logic        lost_sticky,
  output logic        lost_clear
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] captured_address;
  logic        request_sync;
  logic        capture;
  logic        capture_clock;
  logic        is_config;
  logic        is_counter;
  logic        is_slice;
  logic        is_top;
  logic        remote;
  logic        unit_done;
  logic        top_done;
  logic [31:0] top_result;
  logic [31:0] unit_read_data;
  logic [31:0] top_read_data;
  logic        result_load;
  logic [31:0] result_data;
  logic        result_clock;

  // Synchronize the request level
  qps_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // Capture the held request
  // The register clock side keeps these stable while its request level is high,
  // and the capture waits for the synchronized level.
  assign capture = (state == IDLE) && request_sync && init_done;

  qps_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write <= hold_write;
    captured_address <= hold_address;
    access_write_data <= hold_write_data;
  end

  assign access_address = captured_address[13:0];

  // Decode the word address
  assign is_config = captured_address[15:12] == 4'h0;
  assign is_counter = captured_address[15:11] == 5'b00010;
  assign is_slice = captured_address[15:14] == 2'b01;
  assign is_top = captured_address[15:2] == 14'h0C00;
  assign remote = is_config || is_counter || is_slice;

  // Start the owning unit
  assign config_request = (state == ISSUE) && is_config;
  assign counter_request = (state == ISSUE) && is_counter;
  assign slice_request = (state == ISSUE) && is_slice;

  // Top registers
  // A top register read is registered first, like a unit's result, so that the
  // result register below only ORs flops that sit in their own units.
  always_comb begin
    top_read_data = 32'd0;
    if (is_top) begin
      case (captured_address[1:0])
        2'd0: top_read_data = {30'd0, lost_sticky, init_done};
        2'd1: top_read_data = {16'd0, prescale};
        2'd2: top_read_data = {16'd0, lost_events};
        default: top_read_data = {16'd0, time_now};
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      top_done <= 1'b0;
    end else begin
      top_done <= (state == ISSUE) && !remote;
    end
  end

  always_ff @(posedge clock) begin
    if (state == ISSUE) begin
      top_result <= top_read_data;
    end
  end

  // Collect the result
  // Every unit drives zero unless it is done, so the results can be ORed.
  assign unit_done = config_done || counter_done || slice_done || top_done;
  assign unit_read_data = config_read_data | counter_read_data | slice_read_data | (top_done ? top_result : 32'd0);

  assign lost_clear = (state == ISSUE) && is_top && access_write && (captured_address[1:0] == 2'd0) && access_write_data[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      prescale <= 16'd900;
    end else if ((state == ISSUE) && is_top && access_write && (captured_address[1:0] == 2'd1)) begin
      prescale <= access_write_data[15:0];
    end
  end

  // Access sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (unit_done) begin
          state_next = ACKNOWLEDGE;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Levels seen from the register clock
  // Both come straight from flops, because each crosses through a synchronizer.
  always_ff @(posedge clock) begin
    if (reset) begin
      acknowledge_level <= 1'b0;
      busy_level <= 1'b1;
    end else begin
      acknowledge_level <= state_next == ACKNOWLEDGE;
      busy_level <= (state_next != IDLE) || !init_done;
    end
  end

  // Result held for the register clock side
  // A write returns zero.
  assign result_load = (state == WAIT) && unit_done;
  assign result_data = access_write ? 32'd0 : unit_read_data;

  qps_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    read_data <= result_data;
  end

endmodule
