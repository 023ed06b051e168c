// Fence hold buffer

module qps_slice_hold_buffer (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        init_active,
  input  logic [7:0]  init_index,
  input  logic        append,
  input  logic        append_link,
  input  logic [6:0]  append_tail,
  input  logic [60:0] append_data,
  output logic [6:0]  append_entry,
  input  logic        release_grant,
  input  logic [6:0]  release_entry,
  output logic [6:0]  release_next,
  output logic        release_valid,
  output logic [60:0] release_data,
  output logic [7:0]  free_count
);

  logic [6:0]        free_head;
  logic [127:0][6:0] next;
  logic              link_write;
  logic [6:0]        link_index;
  logic [6:0]        link_data;
  logic [6:0]        next_read_index;
  logic [6:0]        next_read;
  /* verilator lint_off UNUSEDSIGNAL */
  // A release needs 61 of the 64 bits.
  logic [63:0]       buffer_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Store held descriptors
  qps_sram_128x64 buffer (
    .clock      (clock),
    .enable     (append | release_grant),
    .write      (append),
    .address    (append ? free_head : release_entry),
    .write_data ({3'b0, append_data}),
    .read_data  (buffer_read)
  );

  // Read the released entry in the following cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_grant;
    end
  end

  assign release_data = buffer_read[60:0];

  // Write one next pointer per cycle
  // Both an append behind a tail and a release onto the free list store the free head, and initialization chains every entry into the free list.
  assign link_write = (init_active & ~init_index[7]) | (append & append_link) | release_grant;
  assign link_index = init_active ? init_index[6:0] : (append ? append_tail : release_entry);
  assign link_data = init_active ? init_index[6:0] + 7'd1 : free_head;

  for (genvar i = 0; i < 128; i++) begin : g_next
    logic       next_clock;
    logic [6:0] pointer;

    qps_clock_gate next_gate (
      .clock       (clock),
      .enable      (link_write & (link_index == 7'(i))),
      .test_enable (scan_enable),
      .gated_clock (next_clock)
    );

    always_ff @(posedge next_clock) begin
      pointer <= link_data;
    end

    assign next[i] = pointer;
  end

  // Read one next pointer per cycle
  // An append needs the successor of the free head and a release the successor of the released entry, and they never share a cycle.
  assign next_read_index = append ? free_head : release_entry;
  assign next_read = next[next_read_index];
  assign release_next = next_read;
  assign append_entry = free_head;

  // Take from and return to the free list
  always_ff @(posedge clock) begin
    if (reset) begin
      free_head <= '0;
      free_count <= 8'd128;
    end else if (append) begin
      free_head <= next_read;
      free_count <= free_count - 8'd1;
    end else if (release_grant) begin
      free_head <= release_entry;
      free_count <= free_count + 8'd1;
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

  // Check the buffer bounds
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(append && free_count == 8'd0));
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(release_grant && free_count == 8'd128));
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(append && release_grant));

endmodule
