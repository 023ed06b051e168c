// Slice score pipeline

module qps_slice_pipeline #(
  parameter int FENCE_CONTEXTS = 8
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,
  input  logic                            init_active,
  input  logic [7:0]                      init_index,
  input  logic                            issue_slot,
  input  logic                            issue_descriptor,
  input  logic                            issue_sweep,
  input  logic                            issue_access,
  input  logic [164:0]                    issue_entry,
  input  logic [9:0]                      visit_index,
  input  logic [15:0]                     time_now,
  input  logic [31:0]                     salt,
  input  logic                            access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // The half select of a table read is applied by the register block.
  input  logic [11:0]                     access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            s1_access,
  output logic                            s4_access,
  output logic [63:0]                     table_entry,
  output logic                            lookup_valid,
  output logic [7:0]                      lookup_set,
  input  logic [3:0]                      lookup_fenced,
  input  logic [3:0][FENCE_CONTEXTS-1:0]  lookup_context,
  input  logic [FENCE_CONTEXTS-1:0]       free_context,
  input  logic                            context_available,
  output logic [FENCE_CONTEXTS-1:0]       pending_holds,
  output logic                            allocate_candidate,
  output logic                            allocate,
  output logic [10:0]                     allocate_flow,
  output logic [7:0]                      allocate_set,
  output logic [1:0]                      allocate_way,
  output logic [15:0]                     allocate_sequence,
  output logic                            low_latency_pass,
  output logic                            hold_valid,
  output logic [FENCE_CONTEXTS-1:0]       hold_context,
  output logic [60:0]                     hold_data,
  output logic [1:0]                      holds_known,
  output logic                            hold_decided,
  output logic                            hold_behind,
  output logic [1:0]                      verdicts_in_flight,
  output logic                            verdict_valid,
  output logic [63:0]                     verdict_data,
  output logic                            event_valid,
  output logic [10:0]                     event_flow,
  output logic                            event_sanction,
  output logic                            event_collision,
  output logic                            unfenced_sanction,
  output logic                            stale_redirect
);

  // Stage 1
  logic         s1_clock;
  logic         s1_descriptor;
  logic         s1_sweep;
  logic [148:0] s1_entry;
  logic [15:0]  s1_now;
  logic [9:0]   s1_visit;
  logic [31:0]  s1_digest;
  logic [15:0]  s1_sequence;
  logic [15:0]  s1_delay;
  logic [19:0]  s1_pointer;
  logic [13:0]  s1_length;
  logic [10:0]  s1_flow;
  logic         s1_low_latency;
  logic         s1_enable;
  logic [9:0]   s1_threshold;
  logic [11:0]  s1_rate;
  logic [15:0]  s1_critical;
  logic [7:0]   hash_set;
  logic [13:0]  hash_tag;
  logic [1:0]   s1_way;
  logic [7:0]   s1_set;
  logic         s1_table_read;
  logic [3:0]   s1_read_ways;
  /* verilator lint_off UNUSEDSIGNAL */
  // The charge drops the ten low product bits.
  logic [29:0]  s1_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  s1_charge;

  // Stage 2
  logic         s2_clock;
  logic         s2_descriptor;
  logic         s2_sweep;
  logic         s2_access;
  logic [7:0]   s2_set;
  logic [13:0]  s2_tag;
  logic [1:0]   s2_way;
  logic [15:0]  s2_charge;
  logic         s2_delay_over;
  logic         s2_scored;
  logic         s2_low_latency;
  logic [11:0]  s2_rate;
  logic [15:0]  s2_critical;
  logic [19:0]  s2_pointer;
  logic [13:0]  s2_length;
  logic [10:0]  s2_flow;
  logic [15:0]  s2_sequence;
  logic [15:0]  s2_now;
  logic         s2_potential;

  // Stage 3
  logic                            s3_clock;
  logic                            s3_descriptor;
  logic                            s3_sweep;
  logic                            s3_access;
  logic [7:0]                      s3_set;
  logic [13:0]                     s3_tag;
  logic [1:0]                      s3_way;
  logic [15:0]                     s3_charge;
  logic                            s3_delay_over;
  logic                            s3_scored;
  logic                            s3_low_latency;
  logic [11:0]                     s3_rate;
  logic [15:0]                     s3_critical;
  logic [19:0]                     s3_pointer;
  logic [13:0]                     s3_length;
  logic [10:0]                     s3_flow;
  logic [15:0]                     s3_sequence;
  logic [15:0]                     s3_now;
  logic [3:0][63:0]                s3_bank;
  logic [3:0]                      s3_fenced;
  logic [3:0][FENCE_CONTEXTS-1:0]  s3_context;
  logic                            forward_set_match;
  logic [3:0][63:0]                s3_entry;
  logic [3:0]                      s3_fenced_now;
  logic [3:0][FENCE_CONTEXTS-1:0]  s3_context_now;
  logic [3:0]                      s3_valid;
  logic [3:0][15:0]                s3_score;
  logic [3:0]                      s3_hit;
  logic [3:0]                      s3_select;
  logic [3:0][27:0]                s3_decay_sum;
  logic [3:0][27:0]                s3_decay_carry;
  logic [63:0]                     s3_selected;
  logic [FENCE_CONTEXTS-1:0]       s3_hold_context;
  logic                            s3_potential_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  // Serial order needs only the sign of each difference.
  logic [15:0]                     s3_sequence_gap;
  logic [15:0]                     s3_sweep_elapsed;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 4
  logic                            s4_clock;
  logic                            s4_descriptor;
  logic                            s4_sweep;
  logic [7:0]                      s4_set;
  logic [13:0]                     s4_tag;
  logic [15:0]                     s4_charge;
  logic                            s4_charge_exceeds;
  logic [15:0]                     s4_margin;
  logic                            s4_critical_max;
  logic                            s4_delay_over;
  logic                            s4_scored;
  logic                            s4_low_latency;
  logic [19:0]                     s4_pointer;
  logic [13:0]                     s4_length;
  logic [10:0]                     s4_flow;
  logic [15:0]                     s4_sequence;
  logic [15:0]                     s4_now;
  logic [3:0]                      s4_valid;
  logic [3:0][15:0]                s4_score;
  logic [3:0][27:0]                s4_decay_sum;
  logic [3:0][27:0]                s4_decay_carry;
  logic [3:0]                      s4_fenced;
  logic [3:0]                      s4_select;
  logic                            s4_hit;
  logic                            s4_hit_fenced;
  logic [FENCE_CONTEXTS-1:0]       s4_hold_context;
  logic [63:0]                     s4_selected;
  logic                            s4_stale;
  logic                            s4_clamp;
  logic                            s4_active;
  logic [3:0][17:0]                difference_sum;
  logic [3:0][17:0]                difference_carry;
  logic [3:0][17:0]                difference;
  logic [3:0][15:0]                decayed;
  logic [15:0]                     decayed_hit;
  logic [3:0]                      way_over;
  logic                            score_over;
  logic                            scored_hit;
  logic                            scored_miss;
  logic                            sanction;
  logic                            stale_now;
  logic                            unfenced_now;
  logic                            hold;
  logic [FENCE_CONTEXTS-1:0]       hold_context_now;
  logic [16:0]                     score_total;
  logic [15:0]                     new_score;
  logic [3:0]                      victim;
  logic                            all_fenced;
  logic                            victim_live;
  logic                            collision;
  logic                            unscored_update;
  logic                            fenced_update;
  logic [3:0]                      write_ways;
  logic                            mark;
  logic [15:0]                     score_field;
  logic [15:0]                     time_field;
  logic [63:0]                     write_data;
  logic                            queue;
  logic [1:0]                      cause;

  // Stage 5 and 6
  logic                            s5_clock;
  logic                            s5_verdict;
  logic                            s5_hold;
  logic [3:0]                      s5_write_ways;
  logic                            s5_allocate;
  logic [63:0]                     s5_data;
  logic [FENCE_CONTEXTS-1:0]       s5_hold_context;
  logic [7:0]                      s5_set;
  logic [63:0]                     s5_write_data;
  logic [1:0]                      s5_allocate_way;
  logic                            s6_clock;

  // Banks
  logic [7:0]                      bank_address;
  logic [63:0]                     bank_write_data;
  logic [3:0][63:0]                bank_data;

  // Register the issued operation
  always_ff @(posedge clock) begin
    if (reset) begin
      s1_descriptor <= 1'b0;
      s1_sweep <= 1'b0;
      s1_access <= 1'b0;
    end else begin
      s1_descriptor <= issue_descriptor;
      s1_sweep <= issue_sweep;
      s1_access <= issue_access;
    end
  end

  // Load the stage 1 operands in every issue slot
  // The issue decision arrives too late for a clock gate, which is clocked
  // ahead of its registers. Operands taken in a slot without an operation
  // are never used, because the stage's valid flags stay low.
  qps_clock_gate s1_gate (
    .clock       (clock),
    .enable      (issue_slot),
    .test_enable (scan_enable),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_entry <= issue_entry[164:16];
    s1_now <= issue_sweep ? time_now : issue_entry[15:0];
    s1_visit <= visit_index;
  end

  // Unpack the descriptor and its configuration
  assign s1_digest = s1_entry[148:117];
  assign s1_sequence = s1_entry[116:101];
  assign s1_delay = s1_entry[100:85];
  assign s1_pointer = s1_entry[84:65];
  assign s1_length = s1_entry[64:51];
  assign s1_flow = s1_entry[50:40];
  assign s1_low_latency = s1_entry[39];
  assign s1_enable = s1_entry[38];
  assign s1_threshold = s1_entry[37:28];
  assign s1_rate = s1_entry[27:16];
  assign s1_critical = s1_entry[15:0];

  // Hash the flow key
  qps_slice_hash hash (
    .digest       (s1_digest),
    .service_flow (s1_flow),
    .salt         (salt),
    .set          (hash_set),
    .tag          (hash_tag)
  );

  // Address the banks
  assign s1_way = s1_sweep ? s1_visit[1:0] : access_address[10:9];
  assign s1_set = s1_descriptor ? hash_set : (s1_sweep ? s1_visit[9:2] : access_address[8:1]);
  assign s1_table_read = s1_access & ~access_address[11] & ~access_write;
  assign s1_read_ways = s1_descriptor ? 4'b1111 : ((s1_sweep | s1_table_read) ? (4'b0001 << s1_way) : 4'b0000);

  // Compute the charge
  assign s1_product = s1_length * s1_delay;
  assign s1_charge = (|s1_product[29:26]) ? 16'hFFFF : s1_product[25:10];

  // Stage 2 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      s2_descriptor <= 1'b0;
      s2_sweep <= 1'b0;
      s2_access <= 1'b0;
    end else begin
      s2_descriptor <= s1_descriptor;
      s2_sweep <= s1_sweep;
      s2_access <= s1_access;
    end
  end

  qps_clock_gate s2_gate (
    .clock       (clock),
    .enable      (s1_descriptor | s1_sweep | s1_access),
    .test_enable (scan_enable),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_set <= s1_set;
    s2_tag <= hash_tag;
    s2_way <= s1_way;
    s2_charge <= s1_charge;
    s2_delay_over <= s1_delay > {6'b0, s1_threshold};
    s2_scored <= s1_low_latency & s1_enable;
    s2_low_latency <= s1_low_latency;
    s2_rate <= s1_rate;
    s2_critical <= s1_critical;
    s2_pointer <= s1_pointer;
    s2_length <= s1_length;
    s2_flow <= s1_flow;
    s2_sequence <= s1_sequence;
    s2_now <= s1_now;
  end

  // Look up the fenced ways of the set
  assign lookup_valid = s2_descriptor;
  assign lookup_set = s2_set;

  // Stage 3 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      s3_descriptor <= 1'b0;
      s3_sweep <= 1'b0;
      s3_access <= 1'b0;
    end else begin
      s3_descriptor <= s2_descriptor;
      s3_sweep <= s2_sweep;
      s3_access <= s2_access;
    end
  end

  qps_clock_gate s3_gate (
    .clock       (clock),
    .enable      (s2_descriptor | s2_sweep | s2_access),
    .test_enable (scan_enable),
    .gated_clock (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_way <= s2_way;
    s3_charge <= s2_charge;
    s3_delay_over <= s2_delay_over;
    s3_scored <= s2_scored;
    s3_low_latency <= s2_low_latency;
    s3_rate <= s2_rate;
    s3_critical <= s2_critical;
    s3_pointer <= s2_pointer;
    s3_length <= s2_length;
    s3_flow <= s2_flow;
    s3_sequence <= s2_sequence;
    s3_now <= s2_now;
    s3_bank <= bank_data;
    s3_fenced <= lookup_fenced;
    s3_context <= lookup_context;
  end

  // Overlay the write of the operation two cycles ahead
  // It is the only operation that read this set before its own write landed.
  assign forward_set_match = s5_set == s3_set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic forward_write;
    logic forward_allocation;

    assign forward_write = s5_write_ways[w] & forward_set_match;
    assign s3_entry[w] = forward_write ? s5_write_data : s3_bank[w];

    // Forward a fence allocated two cycles ahead
    assign forward_allocation = s5_allocate & forward_set_match & (s5_allocate_way == 2'(w));
    assign s3_fenced_now[w] = s3_fenced[w] | forward_allocation;
    assign s3_context_now[w] = s3_context[w] | (forward_allocation ? s5_hold_context : '0);

    // Compare the tag
    assign s3_valid[w] = s3_entry[w][63];
    assign s3_score[w] = s3_entry[w][47:32];
    assign s3_hit[w] = s3_descriptor & s3_valid[w] & (s3_entry[w][62:49] == s3_tag);

    // Multiply elapsed time by the aging rate
    qps_slice_decay_multiplier decay (
      .now         (s3_now),
      .last_update (s3_entry[w][31:16]),
      .rate        (s3_rate),
      .sum         (s3_decay_sum[w]),
      .carry       (s3_decay_carry[w])
    );
  end

  // Select the hit way, or the visited way of a sweep or table read
  assign s3_select = s3_descriptor ? s3_hit : (4'b0001 << s3_way);

  always_comb begin
    s3_selected = '0;
    s3_hold_context = '0;
    for (int w = 0; w < 4; w++) begin
      if (s3_select[w]) s3_selected = s3_selected | s3_entry[w];
      if (s3_hit[w] & s3_fenced_now[w]) s3_hold_context = s3_hold_context | s3_context_now[w];
    end
  end

  // Check the recorded sequence, its mark and the sweep clamp
  assign s3_sequence_gap = s3_sequence - s3_selected[15:0];
  assign s3_sweep_elapsed = s3_now - s3_selected[31:16];

  // Stage 4 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      s4_descriptor <= 1'b0;
      s4_sweep <= 1'b0;
      s4_access <= 1'b0;
    end else begin
      s4_descriptor <= s3_descriptor;
      s4_sweep <= s3_sweep;
      s4_access <= s3_access;
    end
  end

  qps_clock_gate s4_gate (
    .clock       (clock),
    .enable      (s3_descriptor | s3_sweep | s3_access),
    .test_enable (scan_enable),
    .gated_clock (s4_clock)
  );

  // Precompute the sanction margin against the charge
  // A decayed score above critical less charge sanctions, unless critical is 65535, which a saturated score never exceeds.
  always_ff @(posedge s4_clock) begin
    s4_set <= s3_set;
    s4_tag <= s3_tag;
    s4_charge <= s3_charge;
    s4_charge_exceeds <= s3_charge > s3_critical;
    s4_margin <= s3_critical - s3_charge;
    s4_critical_max <= &s3_critical;
    s4_delay_over <= s3_delay_over;
    s4_scored <= s3_scored;
    s4_low_latency <= s3_low_latency;
    s4_pointer <= s3_pointer;
    s4_length <= s3_length;
    s4_flow <= s3_flow;
    s4_sequence <= s3_sequence;
    s4_now <= s3_now;
    s4_valid <= s3_valid;
    s4_score <= s3_score;
    s4_decay_sum <= s3_decay_sum;
    s4_decay_carry <= s3_decay_carry;
    s4_fenced <= s3_fenced_now;
    s4_select <= s3_select;
    s4_hit <= |s3_hit;
    s4_hit_fenced <= |(s3_hit & s3_fenced_now);
    s4_hold_context <= s3_hold_context;
    s4_selected <= s3_selected;
    s4_stale <= s3_selected[48] | s3_sequence_gap[15];
    s4_clamp <= s3_selected[63] & s3_sweep_elapsed[15];
  end

  assign s4_active = s4_descriptor | s4_sweep | s4_access;
  assign table_entry = s4_selected;

  // Subtract each decay from its score
  // Only the low 16 bits of the carry-save pair are added. Any high bit set means a decay of 2^16 or more, which clears every score.
  // The low pair plus the inverted score gives low decay - score - 1, so a negative result means the score survives and its inverse is score - decay.
  for (genvar w = 0; w < 4; w++) begin : g_decayed
    logic [17:0] score_inverse;
    logic [17:0] low_sum;
    logic [17:0] low_carry;
    logic        decay_large;

    assign decay_large = (|s4_decay_sum[w][27:16]) | (|s4_decay_carry[w][27:16]);
    assign low_sum = {2'b0, s4_decay_sum[w][15:0]};
    assign low_carry = {2'b0, s4_decay_carry[w][15:0]};
    assign score_inverse = ~{2'b0, s4_score[w]};
    assign difference_sum[w] = low_sum ^ low_carry ^ score_inverse;
    assign difference_carry[w] = ((low_sum & low_carry) | (low_sum & score_inverse) | (low_carry & score_inverse)) << 1;
    assign difference[w] = difference_sum[w] + difference_carry[w];
    assign decayed[w] = (difference[w][17] & ~decay_large) ? ~difference[w][15:0] : 16'd0;

    // Compare the decayed score with the margin
    // score - decay - margin - 1 is score + ~low_sum + ~low_carry + ~margin + 2 in 20 bits, and it is negative exactly when the decayed score does not exceed the margin.
    // Each way compares on its own, so that the sanction waits for neither the subtraction nor the way select.
    logic [19:0] over_score;
    logic [19:0] over_sum;
    logic [19:0] over_carry;
    logic [19:0] over_partial_sum;
    logic [19:0] over_partial_carry;
    logic [19:0] over_total;

    assign over_score = {4'b0, s4_score[w]};
    assign over_partial_sum = over_score ^ ~{4'b0, s4_decay_sum[w][15:0]} ^ ~{4'b0, s4_decay_carry[w][15:0]};
    assign over_partial_carry = ((over_score & ~{4'b0, s4_decay_sum[w][15:0]}) | (over_score & ~{4'b0, s4_decay_carry[w][15:0]})
                                 | (~{4'b0, s4_decay_sum[w][15:0]} & ~{4'b0, s4_decay_carry[w][15:0]})) << 1;
    assign over_sum = over_partial_sum ^ over_partial_carry ^ ~{4'b0, s4_margin};
    assign over_carry = ((over_partial_sum & over_partial_carry) | (over_partial_sum & ~{4'b0, s4_margin})
                         | (over_partial_carry & ~{4'b0, s4_margin})) << 1;
    assign over_total = over_sum + over_carry + 20'd2;
    assign way_over[w] = ~decay_large & ~over_total[19];
  end

  always_comb begin
    decayed_hit = '0;
    for (int w = 0; w < 4; w++) begin
      if (s4_select[w]) decayed_hit = decayed_hit | decayed[w];
    end
  end

  // Decide the sanction
  assign score_over = ~s4_critical_max & (s4_charge_exceeds | (|(s4_select & way_over)));
  assign scored_hit = s4_descriptor & s4_scored & s4_hit & ~s4_hit_fenced;
  assign scored_miss = s4_descriptor & s4_scored & ~s4_hit;
  assign sanction = scored_hit & score_over & s4_delay_over;
  assign stale_now = sanction & s4_stale;
  assign allocate = sanction & ~s4_stale & context_available;

  // Flag a descriptor that may allocate, from stage 4 registers only
  assign allocate_candidate = s4_descriptor & s4_scored & s4_delay_over;
  assign unfenced_now = sanction & ~s4_stale & ~context_available;

  // Hold on a fenced hit or a new fence
  assign hold = s4_descriptor & (s4_hit_fenced | allocate);
  assign hold_context_now = s4_hit_fenced ? s4_hold_context : free_context;

  // Reserve the context
  assign allocate_flow = s4_flow;
  assign allocate_set = s4_set;
  assign allocate_way = {s4_select[3] | s4_select[2], s4_select[3] | s4_select[1]};
  assign allocate_sequence = s4_selected[15:0];

  // Add the charge
  assign score_total = {1'b0, decayed_hit} + {1'b0, s4_charge};
  assign new_score = score_total[16] ? 16'hFFFF : score_total[15:0];

  // Pick the victim of a miss
  qps_slice_victim victim_select (
    .valid      (s4_valid),
    .fenced     (s4_fenced),
    .score      (decayed),
    .victim     (victim),
    .all_fenced (all_fenced),
    .live       (victim_live)
  );

  assign collision = scored_miss & (all_fenced | victim_live);

  // Choose the way to write
  assign unscored_update = s4_descriptor & ~s4_scored & s4_low_latency & s4_hit & ~s4_hit_fenced;
  assign fenced_update = s4_descriptor & s4_low_latency & s4_hit_fenced;
  assign write_ways = (scored_hit | unscored_update | fenced_update | (s4_sweep & s4_clamp)) ? s4_select : (scored_miss ? victim : 4'b0000);

  // Build the new entry
  // A stale sanction, a new fence or a hold sets the mark, so that the
  // microflow's later sanctions find the entry stale instead of waiting for
  // an event that has passed or will not come. A hold leaves score and time
  // alone. A sweep keeps the mark and the sequence.
  assign mark = (sanction & (s4_stale | context_available)) | fenced_update;
  assign score_field = (~s4_scored | s4_hit_fenced) ? s4_selected[47:32] : (s4_hit ? new_score : s4_charge);
  assign time_field = (~s4_scored | s4_hit_fenced) ? s4_selected[31:16] : s4_now;
  assign write_data = s4_sweep ? {s4_selected[63:32], ~s4_now[15], s4_now[14:0], s4_selected[15:0]} : {1'b1, s4_tag, mark, score_field, time_field, s4_sequence};

  // Form the verdict
  assign queue = s4_scored ? stale_now : ~s4_low_latency;
  assign cause = ~s4_scored ? 2'd3 : (sanction ? 2'd1 : 2'd0);

  // Write the banks
  assign bank_address = init_active ? init_index : (s4_active ? s4_set : s1_set);
  assign bank_write_data = init_active ? 64'd0 : write_data;

  for (genvar w = 0; w < 4; w++) begin : g_bank
    qps_sram_256x64 bank (
      .clock      (clock),
      .enable     (init_active | s1_read_ways[w] | write_ways[w]),
      .write      (init_active | write_ways[w]),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_data[w])
    );
  end

  // Stage 5 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      s5_verdict <= 1'b0;
      s5_hold <= 1'b0;
      s5_write_ways <= '0;
      s5_allocate <= 1'b0;
      event_valid <= 1'b0;
      unfenced_sanction <= 1'b0;
      stale_redirect <= 1'b0;
    end else begin
      s5_verdict <= s4_descriptor & ~hold;
      s5_hold <= hold;
      s5_write_ways <= write_ways;
      s5_allocate <= allocate;
      event_valid <= sanction | collision;
      unfenced_sanction <= unfenced_now;
      stale_redirect <= stale_now;
    end
  end

  qps_clock_gate s5_gate (
    .clock       (clock),
    .enable      (s4_active),
    .test_enable (scan_enable),
    .gated_clock (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_data <= {s4_pointer, s4_length, s4_flow, s4_sequence, queue, cause};
    s5_hold_context <= hold_context_now;
    s5_set <= s4_set;
    s5_write_data <= write_data;
    s5_allocate_way <= allocate_way;
    event_sanction <= sanction;
    event_collision <= collision;
  end

  // Send the hold to the fence
  assign event_flow = s5_data[29:19];
  assign hold_valid = s5_hold;
  assign hold_context = s5_hold_context;
  assign hold_data = s5_data[63:3];

  // Report a verdict to the low-latency queue
  assign low_latency_pass = s5_verdict & ~s5_data[2];

  // Stage 6 verdict register
  always_ff @(posedge clock) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= s5_verdict;
    end
  end

  qps_clock_gate s6_gate (
    .clock       (clock),
    .enable      (s5_verdict),
    .test_enable (scan_enable),
    .gated_clock (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    verdict_data <= s5_data;
  end

  // Track holds in flight for context release
  // A context must not free while a descriptor that hit its way is between the tag compare and the buffer write. The lookup cycle before is covered by the fence.
  assign pending_holds = s3_hold_context | ((s4_descriptor & s4_hit_fenced) ? s4_hold_context : '0) | (s5_hold ? s5_hold_context : '0);

  // Count holds in flight for the buffer reserve
  // A descriptor counts from its lookup when its set has a fenced way or the fence being reserved, and exactly from S4 on.
  // The S4 decision and a fence reserved in this cycle arrive late, so they are passed apart from the holds already known.
  assign s2_potential = s2_descriptor & (|lookup_fenced);
  assign s3_potential_hold = s3_descriptor & (|s3_fenced_now);
  assign holds_known = 2'(s2_potential) + 2'(s3_potential_hold) + 2'(s5_hold);
  assign hold_decided = hold;
  assign hold_behind = allocate & s2_descriptor & ~(|lookup_fenced) & (s4_set == s2_set);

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

  // Check that a tag hits at most one way
  assert property (@(posedge clock) disable iff (reset || !checks_armed) (s3_hit & (s3_hit - 4'd1)) == 4'd0);

  // Count verdicts still to reach the output FIFO
  // The count is taken a cycle ahead from S1, S3 and S5, so that on the odd issue cycles it covers S2, S4 and S6.
  always_ff @(posedge clock) begin
    if (reset) begin
      verdicts_in_flight <= '0;
    end else begin
      verdicts_in_flight <= 2'(s1_descriptor) + 2'(s3_descriptor) + 2'(s5_verdict);
    end
  end

endmodule
