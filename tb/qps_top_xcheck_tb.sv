// Four-state check of the top's control outputs

`timescale 1ns / 1ps

module qps_top_xcheck_tb;

  localparam int WAIT_LIMIT = 3000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic in_ready;
  logic qm_verdict_valid;
  logic [63:0] qm_verdict;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;
  logic [3:0] scan_out;

  qps_top dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .in_valid            (1'b0),
    .in_ready            (in_ready),
    .in_desc             (128'b0),
    .qm_verdict_valid    (qm_verdict_valid),
    .qm_verdict_ready    (1'b1),
    .qm_verdict          (qm_verdict),
    .qm_dequeue_valid    (1'b0),
    .qm_dequeue_flow     (11'b0),
    .qm_dequeue_sequence (16'b0),
    .clk_reg             (clk_reg),
    .rst_reg_n           (rst_reg_n),
    .reg_request         (1'b0),
    .reg_write           (1'b0),
    .reg_address         (16'b0),
    .reg_write_data      (32'b0),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'b0),
    .scan_out            (scan_out)
  );

  // Clocks at 900 MHz and 100 MHz, out of phase
  always #0.5555 clk_core = ~clk_core;

  initial begin
    #3.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // Judge an output once a reset of its domain, held for four edges, has been released
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  bit core_reset_acted = 1'b0;
  bit reg_reset_acted = 1'b0;
  int unknown_before_reset = 0;
  int errors = 0;

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 4) begin
      core_reset_acted = 1'b1;
    end
    if (unknown(in_ready) || unknown(qm_verdict_valid)) begin
      if (core_reset_acted && rst_core_n) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.1f ns: in_ready %b qm_verdict_valid %b after reset", $realtime,
                   in_ready, qm_verdict_valid);
        end
      end else begin
        unknown_before_reset++;
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (reg_reset_edges >= 4) begin
      reg_reset_acted = 1'b1;
    end
    if (unknown(reg_acknowledge)) begin
      if (reg_reset_acted && rst_reg_n) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.1f ns: reg_acknowledge %b after reset", $realtime, reg_acknowledge);
        end
      end else begin
        unknown_before_reset++;
      end
    end
  end

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      errors++;
      $display("ERROR %0.1f ns: in_ready did not rise %s", $realtime, what);
    end else begin
      $display("%0.1f ns: in_ready high %s", $realtime, what);
    end
  endtask

  initial begin
    // Release both resets, then wait for initialization
    #40.3;
    rst_reg_n = 1'b1;
    #7.1;
    rst_core_n = 1'b1;
    wait_ready("after both resets");

    // Reset the core alone
    repeat (20) @(posedge clk_core);
    #0.231;
    rst_core_n = 1'b0;
    #25.0;
    rst_core_n = 1'b1;
    wait_ready("after rst_core_n alone");

    // Reset the register side alone
    #0.417;
    rst_reg_n = 1'b0;
    #65.0;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_reg);
    $display("%0.1f ns: rst_reg_n pulse done", $realtime);

    // Report what the simulator could show
    $display("%0d sampled edges showed an unknown control output before reset acted",
             unknown_before_reset);
    if (unknown_before_reset == 0) begin
      $display("note: no unknown value appeared before reset, so this run could not show one");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d unknown or missing control outputs after reset", errors);
    end
    $finish;
  end

endmodule
