// Slice operation issue

module qps_slice_issue (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         dispatch_valid,
  input  logic [164:0] dispatch_entry,
  output logic         dispatch_credit,
  input  logic         sweep_request,
  input  logic         access_pending,
  input  logic [7:0]   free_count,
  input  logic [1:0]   holds_known,
  input  logic         hold_decided,
  input  logic         hold_behind,
  input  logic [1:0]   verdicts_in_flight,
  input  logic [2:0]   output_count,
  input  logic         verdict_send,
  input  logic         release_request,
  output logic         init_active,
  output logic [7:0]   init_index,
  output logic         issue_slot,
  output logic         issue_descriptor,
  output logic         issue_sweep,
  output logic         issue_access,
  output logic [164:0] issue_entry,
  output logic [9:0]   visit_index,
  output logic         release_grant,
  output logic         reserve_wait
);

  logic       odd_cycle;
  logic       fifo_empty;
  logic       fifo_full;
  /* verilator lint_off UNUSEDSIGNAL */
  // The credit loop bounds the input FIFO, so its count is not needed.
  logic [2:0] fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       sweep_pending;
  logic [3:0] reserved;
  logic       reserve_known;
  logic       reserve_one_more;
  logic       reserve_two_more;
  logic       reserve_late;
  logic       reserve_low;
  logic       descriptor_room;
  logic       descriptor_ready;

  // Alternate issue phases
  // Operations enter stage 1 on even cycles, so they are chosen on odd ones.
  always_ff @(posedge clock) begin
    if (reset) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // Clear the flow table after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      init_active <= 1'b1;
      init_index <= '0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) init_active <= 1'b0;
    end
  end

  // Queue dispatched descriptors
  qps_fifo #(
    .WIDTH (165),
    .DEPTH (4)
  ) input_fifo (
    .clock     (clock),
    .reset     (reset),
    .test_enable (scan_enable),
    .push      (dispatch_valid),
    .push_data (dispatch_entry),
    .pop       (issue_descriptor),
    .pop_data  (issue_entry),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // Return a credit per freed entry
  always_ff @(posedge clock) begin
    if (reset) begin
      dispatch_credit <= 1'b0;
    end else begin
      dispatch_credit <= issue_descriptor;
    end
  end

  // Hold one sweep request
  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_pending <= 1'b0;
      visit_index <= '0;
    end else begin
      sweep_pending <= sweep_request | (sweep_pending & ~issue_sweep);
      if (issue_sweep) visit_index <= visit_index + 10'd1;
    end
  end

  // Count verdict slots
  // Every descriptor in flight and every release keeps a place in the output FIFO, so the pipeline never stalls once an operation has issued.
  // The verdict sent in this cycle already frees its place, because the output FIFO holds one fewer after the edge.
  assign reserved = 4'(output_count) + 4'(verdicts_in_flight) - 4'(verdict_send);
  assign issue_slot = odd_cycle & ~init_active;
  assign release_grant = issue_slot & release_request & (reserved <= 4'd3);

  // Serve a waiting release ahead of a descriptor
  // The release and the descriptor are decided in the same odd cycle from the same count, this cycle's pop included, and the release takes its place first.
  assign descriptor_room = (reserved + 4'(release_grant)) <= 4'd3;

  // Keep the hold buffer reserve
  // Descriptors wait while the free entries less the holds in flight are three or fewer. The reserve covers holds not yet known at issue, which are at most the new descriptor and the one in its lookup.
  // Compare with the known holds first, so that the late S4 decision only selects a result.
  assign reserve_known = {1'b0, free_count} <= 9'd3 + 9'(holds_known);
  assign reserve_one_more = {1'b0, free_count} <= 9'd4 + 9'(holds_known);
  assign reserve_two_more = {1'b0, free_count} <= 9'd5 + 9'(holds_known);
  assign reserve_late = reserve_one_more | (hold_behind & reserve_two_more);
  assign reserve_low = reserve_known | (hold_decided & reserve_late);

  // Count waiting cycles a cycle later
  always_ff @(posedge clock) begin
    if (reset) begin
      reserve_wait <= 1'b0;
    end else begin
      reserve_wait <= ~init_active & ~fifo_empty & reserve_low;
    end
  end

  // Choose the operation, sweep first, register access next
  // The late S4 hold decision joins the other descriptor conditions last.
  assign issue_sweep = issue_slot & sweep_pending;
  assign issue_access = issue_slot & ~sweep_pending & access_pending;
  assign descriptor_ready = issue_slot & ~sweep_pending & ~access_pending & ~fifo_empty & descriptor_room & ~reserve_known;
  assign issue_descriptor = descriptor_ready & ~(hold_decided & reserve_late);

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

  // Check the credit loop
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(dispatch_valid && fifo_full));

endmodule
