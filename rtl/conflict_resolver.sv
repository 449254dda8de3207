// ============================================================================
// conflict_resolver.sv  Slice result registers and the age rule
// ============================================================================

module conflict_resolver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Probe P1 register
  input  logic             probe_accepted,
  input  logic             probe_forwarded,
  input  logic [31:0]      requester_ts,

  // Slice results
  input  logic [7:0]       rsp_probe_valid,
  input  logic [7:0][7:0]  rsp_probe_hit,
  input  logic [7:0]       rsp_acc_valid,
  input  logic [7:0][2:0]  rsp_acc_thread,
  input  logic [7:0][7:0]  rsp_acc_hit,

  // Thread view
  input  logic [7:0]       active,
  input  logic [7:0]       commit_candidate,
  input  logic [7:0][7:0]  outranks,
  input  logic [7:0][31:0] thread_ts,

  // Decisions of the age rule
  output logic             response_valid,
  output logic             response_conflict,
  output logic [7:0]       probe_abort,
  output logic [7:0]       local_abort,
  output logic [7:0][7:0]  access_retired
);

  logic             p2_accepted;
  logic             p2_forwarded;
  logic [31:0]      p2_ts;
  logic             p2_clk;
  logic             p3_accepted;
  logic [31:0]      p3_ts;
  logic             p3_clk;
  logic             p4_accepted;
  logic [7:0]       older_than_requester;
  logic [7:0]       p4_older;
  logic [7:0]       slice_probe_hit;
  logic [7:0]       p5_hit;
  logic [7:0]       p5_win;
  logic [7:0]       captured_valid;
  logic [7:0][7:0]  captured_thread;
  logic [7:0][7:0]  captured_hit;
  logic [7:0][7:0]  captured_loss;
  logic             capture_clk;
  logic [7:0][7:0]  result_thread;
  logic [7:0][7:0]  result_loss;
  logic [7:0]       opponents;

  // ==========================================================================
  // Probe pipeline, P2 to P5
  // ==========================================================================

  // Response timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_accepted    <= 1'b0;
      p2_forwarded   <= 1'b0;
      p3_accepted    <= 1'b0;
      p4_accepted    <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      p2_accepted    <= probe_accepted;
      p2_forwarded   <= probe_forwarded;
      p3_accepted    <= p2_accepted;
      p4_accepted    <= p3_accepted;
      response_valid <= p4_accepted;
    end
  end

  // Requester timestamp, clocked only for forwarded probes
  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (probe_forwarded),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_forwarded),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_ts <= requester_ts;
  end

  always_ff @(posedge p3_clk) begin
    p3_ts <= p2_ts;
  end

  // Timestamp compares in P4
  // The compare runs in the cycle in which the slice applies the aborted
  // mask, so a thread that began after P1 is judged by its new timestamp.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [31:0] difference;
      difference              = p3_ts - thread_ts[t];
      older_than_requester[t] = !difference[31] && difference != 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    p4_older <= older_than_requester;
  end

  // P5 result register of the addressed slice
  // A thread that has left the active state since P4 is dropped here and
  // again in the age rule, so that a new transaction of it never inherits
  // the result.
  always_comb begin
    slice_probe_hit = 8'd0;
    for (int s = 0; s < 8; s++) begin
      if (rsp_probe_valid[s]) begin
        slice_probe_hit = slice_probe_hit | rsp_probe_hit[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    p5_hit <= slice_probe_hit & active;
    p5_win <= slice_probe_hit & active & p4_older;
  end

  // ==========================================================================
  // Access results
  // ==========================================================================

  // Result registers
  // The loss vector marks the conflicting threads that the accessing thread
  // does not outrank, taken from the precedence matrix a cycle ahead of the
  // age rule.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      result_thread[s] = 8'b1 << rsp_acc_thread[s];
      result_loss[s]   = rsp_acc_hit[s] & active & ~outranks[rsp_acc_thread[s]];
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (|rsp_acc_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 8'd0;
    end else begin
      captured_valid <= rsp_acc_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    for (int s = 0; s < 8; s++) begin
      captured_thread[s] <= result_thread[s];
      captured_hit[s]    <= rsp_acc_hit[s] & active;
      captured_loss[s]   <= result_loss[s];
    end
  end

  // ==========================================================================
  // Age rule
  // ==========================================================================

  // A thread whose commit may be accepted in this cycle no longer counts as an
  // opponent. Decisions of one cycle are taken independently of each other.
  assign opponents = active & ~commit_candidate;

  // Accesses
  always_comb begin
    local_abort = 8'd0;
    for (int s = 0; s < 8; s++) begin
      logic live;
      logic beaten;
      live   = captured_valid[s] && |(captured_thread[s] & active);
      beaten = |(captured_loss[s] & opponents);
      if (live && beaten) begin
        local_abort = local_abort | captured_thread[s];
      end else if (live) begin
        local_abort = local_abort | captured_hit[s];
      end
    end
  end

  // Probe
  assign response_conflict = |(p5_win & opponents);
  assign probe_abort       = response_conflict ? 8'd0 : p5_hit;

  // Retired accesses, thread by slice
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 8; s++) begin
        access_retired[t][s] = captured_valid[s] && captured_thread[s][t];
      end
    end
  end

endmodule
