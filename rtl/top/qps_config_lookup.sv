// Service-flow configuration lookup

module qps_config_lookup (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic [10:0]  init_index,
  input  logic         head_valid,
  input  logic [125:0] head_entry,
  output logic         head_take,
  output logic         lookup_valid,
  output logic [164:0] lookup_entry,
  input  logic         lookup_take,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data
);

  logic         issue_valid;
  logic [125:0] issue_entry;
  logic         issue_clock;
  logic         issue;
  logic         read_valid;
  logic [125:0] read_entry;
  logic [1:0]   queue_count;
  logic         queue_empty;
  logic [2:0]   occupancy;
  logic         room;
  logic [27:0]  staging;
  logic         access_pending;
  logic         access_reading;
  logic         result_clock;
  logic [31:0]  read_result;
  logic         sram_enable;
  logic         sram_write;
  logic [10:0]  sram_address;
  logic [38:0]  sram_write_data;
  logic [38:0]  sram_read_data;
  logic [31:0]  config_a;
  logic [31:0]  config_b;

  // Issue only with room behind the SRAM
  // The queue holds two entries, so count the read in flight and the entry that
  // dispatch takes this cycle.
  assign occupancy = {1'b0, queue_count} + {2'b00, read_valid};
  assign room = lookup_take ? (occupancy <= 3'd2) : (occupancy <= 3'd1);
  assign issue = issue_valid && init_done && !access_pending && room;
  assign head_take = head_valid && (!issue_valid || issue);

  // Issue register
  qps_clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_entry <= head_entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= head_take || (issue_valid && !issue);
    end
  end

  // Read register, beside the SRAM access
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    read_entry <= issue_entry;
  end

  // Configuration SRAM
  // Initialization clears every word first, then a register access, then a descriptor.
  assign sram_enable = !init_done || access_pending || issue;
  assign sram_write = !init_done || (access_pending && access_write);
  assign sram_address = !init_done ? init_index : (access_pending ? access_address[11:1] : issue_entry[11:1]);
  assign sram_write_data = !init_done ? 39'd0 : {access_write_data[31], access_write_data[9:0], staging};

  qps_sram_2048x39 u_sram (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Queue toward dispatch
  qps_fifo #(
    .WIDTH (165),
    .DEPTH (2)
  ) u_queue (
    .clock     (clock),
    .reset     (reset),
    .test_enable (scan_en),
    .push      (read_valid),
    .push_data ({sram_read_data, read_entry}),
    .pop       (lookup_take),
    .pop_data  (lookup_entry),
    .empty     (queue_empty),
    .full      (),
    .count     (queue_count)
  );

  assign lookup_valid = !queue_empty;

  // Register accesses
  // A write of CONFIG_A only loads the staging register, and a write of CONFIG_B
  // commits both halves in one SRAM write.
  always_ff @(posedge clock) begin
    if (reset) begin
      staging <= '0;
    end else if (access_request && access_write && !access_address[0]) begin
      staging <= access_write_data[27:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_pending <= 1'b0;
      access_reading <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_pending <= access_request && !(access_write && !access_address[0]);
      access_reading <= access_pending && !access_write;
      access_done <= access_reading || (access_pending && access_write) || (access_request && access_write && !access_address[0]);
    end
  end

  // Format the word read back, held in flops beside the SRAM
  assign config_a = {4'd0, sram_read_data[27:0]};
  assign config_b = {sram_read_data[38], 21'd0, sram_read_data[37:28]};

  qps_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (access_reading),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    read_result <= access_address[0] ? config_b : config_a;
  end

  // Drive zero unless done, so that the register block can OR the units
  assign access_read_data = access_done ? read_result : 32'd0;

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

  access_overlap : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(access_request && (access_pending || access_reading || access_done)));

endmodule
