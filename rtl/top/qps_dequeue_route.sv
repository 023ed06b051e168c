// Dequeue event routing

module qps_dequeue_route (
  input  logic        clock,
  input  logic        reset,
  input  logic        init_done,
  input  logic        qm_dequeue_valid,
  input  logic [10:0] qm_dequeue_flow,
  input  logic [15:0] qm_dequeue_sequence,
  output logic [3:0]  dequeue_valid,
  output logic [10:0] dequeue_flow,
  output logic [15:0] dequeue_sequence
);

  logic        port_valid;
  logic [10:0] port_flow;
  logic [15:0] port_sequence;

  // Port register
  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= qm_dequeue_valid;
    end
  end

  always_ff @(posedge clock) begin
    port_flow <= qm_dequeue_flow;
    port_sequence <= qm_dequeue_sequence;
  end

  // Route to the owner slice
  // Events that arrive before initialization ends are dropped.
  always_ff @(posedge clock) begin
    if (reset) begin
      dequeue_valid <= 4'b0000;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        dequeue_valid[slice] <= port_valid && init_done && (port_flow[1:0] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clock) begin
    dequeue_flow <= port_flow;
    dequeue_sequence <= port_sequence;
  end

endmodule
