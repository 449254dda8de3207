// ============================================================================
// abort_control.sv  Abort vector, abort cause and probe response
// ============================================================================

module abort_control (
  input  logic        clk,
  input  logic        rst_n,

  // Age rule
  input  logic        response_valid,
  input  logic        response_conflict,
  input  logic [7:0]  probe_abort,
  input  logic [7:0]  local_abort,

  // Thread view
  input  logic [7:0]  active,
  input  logic [7:0]  commit_handshake,

  // Decisions
  output logic [7:0]  abort_now,
  output logic [7:0]  abort_vector,
  output logic [15:0] abort_cause,
  output logic        probe_resp_valid,
  output logic        probe_resp_conflict
);

  logic [15:0] cause_next;

  // Final mask
  // Only an active thread aborts, and never in the cycle of its commit
  // handshake, since that handshake is final.
  assign abort_now = (probe_abort | local_abort) & active & ~commit_handshake;

  // Cause
  // A thread that loses to the probe and to a local access in one cycle is
  // reported as lost to the probe.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if (!abort_now[t]) begin
        cause_next[2*t +: 2] = 2'b00;
      end else if (probe_abort[t]) begin
        cause_next[2*t +: 2] = 2'b01;
      end else begin
        cause_next[2*t +: 2] = 2'b10;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_vector        <= 8'd0;
      abort_cause         <= 16'd0;
      probe_resp_valid    <= 1'b0;
      probe_resp_conflict <= 1'b0;
    end else begin
      abort_vector        <= abort_now;
      abort_cause         <= cause_next;
      probe_resp_valid    <= response_valid;
      probe_resp_conflict <= response_valid && response_conflict;
    end
  end

endmodule
