// Timebase

module qps_timebase (
  input  logic        clock,
  input  logic        reset,
  input  logic        init_done,
  input  logic [15:0] prescale,
  output logic [15:0] time_now
);

  logic        started;
  logic [15:0] period;
  logic [15:0] cycle_count;
  logic [16:0] next_count;
  logic        tick;

  // Start with in_ready
  // Time stays at 0 through initialization. It starts in the cycle after
  // init_done rises, which is the cycle in which in_ready first rises.
  always_ff @(posedge clock) begin
    if (reset) begin
      started <= 1'b0;
    end else begin
      started <= init_done;
    end
  end

  // Tick once the count reaches the period, treating 0 as 1
  assign next_count = {1'b0, cycle_count} + 17'd1;
  assign tick = next_count >= {1'b0, period};

  // Advance time
  // A new prescale is taken at each tick, so a write takes effect from the
  // next increment.
  always_ff @(posedge clock) begin
    if (reset || !started) begin
      cycle_count <= '0;
      time_now <= '0;
      period <= prescale;
    end else if (tick) begin
      cycle_count <= '0;
      time_now <= time_now + 16'd1;
      period <= prescale;
    end else begin
      cycle_count <= next_count[15:0];
    end
  end

endmodule
