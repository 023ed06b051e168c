// Flop FIFO

module qps_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,
  input  logic                             push,
  input  logic [WIDTH-1:0]                 push_data,
  input  logic                             pop,
  output logic [WIDTH-1:0]                 pop_data,
  output logic                             empty,
  output logic                             full,
  output logic [$clog2(DEPTH+1)-1:0]       count
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;

  assign empty = (count == 0);
  assign full = (count == DEPTH[$clog2(DEPTH+1)-1:0]);
  assign pop_data = storage[read_index];

  // Store pushed words, each entry behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    qps_clock_gate u_gate (
      .clock       (clock),
      .enable      (push && (write_index == INDEX_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // Advance pointers and occupancy
  always_ff @(posedge clock) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + {{($clog2(DEPTH+1)-1){1'b0}}, push} - {{($clog2(DEPTH+1)-1){1'b0}}, pop};
    end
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

  // Catch caller errors
  overflow_check : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(push && full && !pop));
  underflow_check : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(pop && empty));

endmodule
