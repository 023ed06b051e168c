// Sanction and collision counters

module qps_counters (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic [10:0]      init_index,
  input  logic [3:0]       event_valid,
  input  logic [3:0][10:0] event_flow,
  input  logic [3:0]       event_sanction,
  input  logic [3:0]       event_collision,
  input  logic             access_request,
  input  logic             access_write,
  input  logic [10:0]      access_flow,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,
  input  logic             lost_clear,
  output logic [15:0]      lost_events,
  output logic             lost_sticky
);

  // Slice event registers
  logic [3:0]       arrival_valid;
  logic [3:0][10:0] arrival_flow;
  logic [3:0]       arrival_sanction;
  logic [3:0]       arrival_collision;

  // Event FIFOs
  logic [3:0]       queue_push;
  logic [3:0]       queue_empty;
  logic [3:0]       queue_full;
  logic [3:0][12:0] queue_head;
  logic [3:0]       choice;
  logic [3:0]       grant;
  logic [3:0]       dropped;
  logic [3:0]       dropped_last;
  logic [2:0]       dropped_count;
  logic [16:0]      lost_sum;
  logic             accept;
  logic [12:0]      granted_event;

  // Event being merged
  logic             merge_valid;
  logic [7:0]       merge_word;
  logic [2:0]       merge_index;
  logic             merge_sanction;
  logic             merge_collision;

  // Coalescing buffer
  logic [7:0]           entry_valid;
  logic [7:0][7:0]      entry_word;
  logic [7:0][7:0][4:0] entry_sanction;
  logic [7:0][7:0][4:0] entry_collision;
  logic [7:0]           entry_clock;
  logic [7:0]           match;
  logic [7:0]           allocate_here;
  logic [7:0]           update_here;
  logic                 allocate;
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [3:0]           occupancy;

  // Read-modify-write
  logic             access_pending;
  logic             slot_open;
  logic             access_slot;
  logic             retire;
  logic [7:0]       read_word;
  logic             rmw_valid;
  logic             rmw_access;
  logic [7:0]       rmw_word;
  logic [7:0][4:0]  rmw_sanction;
  logic [7:0][4:0]  rmw_collision;
  logic             rmw_replace;
  logic [31:0]      rmw_write_data;
  logic [7:0]       rmw_select;
  logic [31:0]      selected_count;
  logic             result_clock;
  logic [31:0]      read_result;
  logic             rmw_clock;
  logic             write_back;
  logic [255:0]     updated_word;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [255:0]     sram_write_data;
  logic [255:0]     sram_read_data;

  // Register slice events
  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_valid <= 4'b0000;
    end else begin
      arrival_valid <= event_valid;
    end
  end

  always_ff @(posedge clock) begin
    arrival_flow <= event_flow;
    arrival_sanction <= event_sanction;
    arrival_collision <= event_collision;
  end

  // Queue events per slice, dropping what finds the FIFO full
  for (genvar slice = 0; slice < 4; slice++) begin : queue
    assign queue_push[slice] = arrival_valid[slice] && (!queue_full[slice] || grant[slice]);
    assign dropped[slice] = arrival_valid[slice] && queue_full[slice] && !grant[slice];

    qps_fifo #(
      .WIDTH (13),
      .DEPTH (4)
    ) u_fifo (
      .clock     (clock),
      .reset     (reset),
      .test_enable (scan_en),
      .push      (queue_push[slice]),
      .push_data ({arrival_flow[slice], arrival_sanction[slice], arrival_collision[slice]}),
      .pop       (grant[slice]),
      .pop_data  (queue_head[slice]),
      .empty     (queue_empty[slice]),
      .full      (queue_full[slice]),
      .count     ()
    );
  end

  // Count lost events a cycle later
  always_ff @(posedge clock) begin
    if (reset) begin
      dropped_last <= 4'b0000;
    end else begin
      dropped_last <= dropped;
    end
  end

  assign dropped_count = {2'b00, dropped_last[0]} + {2'b00, dropped_last[1]} + {2'b00, dropped_last[2]} + {2'b00, dropped_last[3]};
  assign lost_sum = {1'b0, lost_events} + {14'd0, dropped_count};

  always_ff @(posedge clock) begin
    if (reset) begin
      lost_events <= 16'd0;
      lost_sticky <= 1'b0;
    end else begin
      lost_events <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      lost_sticky <= (lost_sticky && !lost_clear) || (dropped_last != 4'b0000);
    end
  end

  // Take one event per cycle while a buffer entry stays in reserve for it
  assign accept = ({1'b0, occupancy} + {4'd0, merge_valid}) <= 5'd7;

  qps_round_robin u_arbiter (
    .clock   (clock),
    .reset   (reset),
    .enable  (accept),
    .request (~queue_empty),
    .choice  (choice),
    .grant   (grant)
  );

  always_comb begin
    granted_event = 13'd0;
    for (int slice = 0; slice < 4; slice++) begin
      granted_event = granted_event | (choice[slice] ? queue_head[slice] : 13'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= grant != 4'b0000;
    end
  end

  always_ff @(posedge clock) begin
    if (grant != 4'b0000) begin
      merge_word <= granted_event[12:5];
      merge_index <= granted_event[4:2];
      merge_sanction <= granted_event[1];
      merge_collision <= granted_event[0];
    end
  end

  // Match the counter word
  // The entry that retires this cycle is left out, so a late event for its word
  // starts a new entry instead of being lost with the retired one.
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      match[entry] = entry_valid[entry] && (entry_word[entry] == merge_word) && !(retire && (head == 3'(entry)));
      allocate_here[entry] = allocate && (tail == 3'(entry));
      update_here[entry] = merge_valid && match[entry];
    end
  end

  assign allocate = merge_valid && (match == 8'd0);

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

  // Buffer entries
  for (genvar entry = 0; entry < 8; entry++) begin : buffer
    logic [7:0]      word;
    logic [7:0][4:0] sanction_count;
    logic [7:0][4:0] collision_count;

    qps_clock_gate u_gate (
      .clock       (clock),
      .enable      (allocate_here[entry] || update_here[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[entry])
    );

    // Add the event to a matching entry, or start a fresh one
    always_ff @(posedge entry_clock[entry]) begin
      if (update_here[entry]) begin
        sanction_count[merge_index] <= sanction_count[merge_index] + {4'd0, merge_sanction};
        collision_count[merge_index] <= collision_count[merge_index] + {4'd0, merge_collision};
      end else begin
        word <= merge_word;
        for (int flow = 0; flow < 8; flow++) begin
          sanction_count[flow] <= {4'd0, merge_sanction && (merge_index == 3'(flow))};
          collision_count[flow] <= {4'd0, merge_collision && (merge_index == 3'(flow))};
        end
      end
    end

    assign entry_word[entry] = word;
    assign entry_sanction[entry] = sanction_count;
    assign entry_collision[entry] = collision_count;

    // An entry lives at most nine slots of two cycles, so five bits never wrap.
    increment_range : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(update_here[entry] && (sanction_count[merge_index] == 5'd31 || collision_count[merge_index] == 5'd31)));
  end

  // Buffer order
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 8'd0;
      head <= 3'd0;
      tail <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (retire && (head == 3'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end else if (allocate_here[entry]) begin
          entry_valid[entry] <= 1'b1;
        end
      end
      if (allocate) begin
        tail <= tail + 3'd1;
      end
      if (retire) begin
        head <= head + 3'd1;
      end
      occupancy <= occupancy + {3'd0, allocate} - {3'd0, retire};
    end
  end

  buffer_overflow : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(allocate && occupancy == 4'd8));

  // Read slot, every other cycle at most
  // A register access goes ahead of the buffer.
  assign slot_open = init_done && !rmw_valid;
  assign access_slot = slot_open && access_pending;
  assign retire = slot_open && !access_pending && (occupancy != 4'd0);
  assign read_word = access_pending ? access_flow[10:3] : entry_word[head];

  always_ff @(posedge clock) begin
    if (reset) begin
      access_pending <= 1'b0;
      rmw_valid <= 1'b0;
      rmw_access <= 1'b0;
    end else begin
      access_pending <= access_request || (access_pending && !access_slot);
      rmw_valid <= access_slot || retire;
      rmw_access <= access_slot;
    end
  end

  qps_clock_gate u_rmw_gate (
    .clock       (clock),
    .enable      (access_slot || retire),
    .test_enable (scan_en),
    .gated_clock (rmw_clock)
  );

  // Register accesses carry no increments
  // The access fields are copied here too, so that the SRAM write data comes
  // from flops beside the SRAM and not from the register block.
  always_ff @(posedge rmw_clock) begin
    rmw_word <= read_word;
    rmw_sanction <= access_pending ? 40'd0 : entry_sanction[head];
    rmw_collision <= access_pending ? 40'd0 : entry_collision[head];
    rmw_replace <= access_pending && access_write;
    rmw_write_data <= access_write_data;
    for (int flow = 0; flow < 8; flow++) begin
      rmw_select[flow] <= access_flow[2:0] == 3'(flow);
    end
  end

  // Add an increment to a count, saturating
  // The low five bits take the increment while the upper eleven bits are
  // incremented in parallel, and the low carry picks one. This keeps the path
  // from the SRAM output back to its write data short.
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] increment);
    logic [5:0]  low_sum;
    logic [10:0] upper_next;
    logic        upper_full;
    logic [15:0] result;
    low_sum = {1'b0, count[4:0]} + {1'b0, increment};
    upper_next = count[15:5] + 11'd1;
    upper_full = &count[15:5];
    if (!low_sum[5]) begin
      result = {count[15:5], low_sum[4:0]};
    end else if (upper_full) begin
      result = 16'hFFFF;
    end else begin
      result = {upper_next, low_sum[4:0]};
    end
    return result;
  endfunction

  // Add the increments, or put in the written value
  always_comb begin
    for (int flow = 0; flow < 8; flow++) begin
      if (rmw_replace && rmw_select[flow]) begin
        updated_word[32 * flow +: 32] = rmw_write_data;
      end else begin
        updated_word[32 * flow +: 16] = saturating_add(sram_read_data[32 * flow +: 16], rmw_sanction[flow]);
        updated_word[32 * flow + 16 +: 16] = saturating_add(sram_read_data[32 * flow + 16 +: 16], rmw_collision[flow]);
      end
    end
  end

  // Counter SRAM
  // Initialization zeroes the 256 words in its first 256 cycles.
  assign write_back = rmw_valid && (!rmw_access || rmw_replace);
  assign sram_enable = !init_done ? (init_index[10:8] == 3'd0) : (access_slot || retire || write_back);
  assign sram_write = !init_done || write_back;
  assign sram_address = !init_done ? init_index[7:0] : (rmw_valid ? rmw_word : read_word);
  assign sram_write_data = !init_done ? 256'd0 : updated_word;

  qps_sram_256x256 u_sram (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Register access result, held in flops beside the SRAM
  always_comb begin
    selected_count = 32'd0;
    for (int flow = 0; flow < 8; flow++) begin
      selected_count = selected_count | (rmw_select[flow] ? sram_read_data[32 * flow +: 32] : 32'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= rmw_valid && rmw_access;
    end
  end

  qps_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (rmw_valid && rmw_access),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    read_result <= selected_count;
  end

  // Drive zero unless done, so that the register block can OR the units
  assign access_read_data = access_done ? read_result : 32'd0;

endmodule
