// ============================================================================
// sweep_engine.sv  Set walker for sweeps and zero initialization
// ============================================================================

module sweep_engine
  import tcu_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Sweep starts from the top
  input  logic [THREADS-1:0]      req_sweep,
  input  logic [THREADS-1:0]      req_epoch,

  // Initialization after MBIST
  input  logic                    mbist_start,
  input  logic                    mbist_finished,
  output logic                    init_active,
  output logic [SET_BITS-1:0]     init_set,
  output logic                    rsp_init_done,

  // Sweep reads through the access pipeline
  output logic                    sweep_want,
  output logic [SET_BITS-1:0]     sweep_set,
  input  logic                    sweep_issue,
  input  logic                    sweep_apply,
  output logic [1:0][THREADS-1:0] sweep_clear,
  output logic [THREADS-1:0]      rsp_sweep_done,

  output logic                    busy
);

  // ==========================================================================
  // Zero initialization
  // ==========================================================================

  // Both SRAMs are written with zero, one set a cycle, straight after rst_n
  // and again after MBIST.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active   <= 1'b1;
      init_set      <= '0;
      rsp_init_done <= 1'b0;
    end else begin
      if (mbist_start) begin
        rsp_init_done <= 1'b0;
      end else if (init_active && init_set == '1) begin
        rsp_init_done <= 1'b1;
      end

      if (mbist_finished) begin
        init_active <= 1'b1;
        init_set    <= '0;
      end else if (init_active) begin
        init_active <= init_set != '1;
        init_set    <= init_set + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Sweep progress per thread and epoch
  // ==========================================================================

  // Sweep reads run through A3 to A5 in set order. The 256 reads applied
  // while a sweep is active have therefore visited every set once.
  logic [1:0][THREADS-1:0]      active;
  logic [1:0][THREADS-1:0][7:0] applied;
  logic [1:0][THREADS-1:0]      finished;
  logic [THREADS-1:0]           done_pending;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int t = 0; t < THREADS; t++) begin
        finished[e][t] = sweep_apply && active[e][t] && applied[e][t] == '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= '0;
      applied <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        for (int t = 0; t < THREADS; t++) begin
          if (req_sweep[t] && req_epoch[t] == e[0]) begin
            active[e][t]  <= 1'b1;
            applied[e][t] <= '0;
          end else if (sweep_apply && active[e][t]) begin
            active[e][t]  <= !finished[e][t];
            applied[e][t] <= applied[e][t] + 8'd1;
          end
        end
      end
    end
  end

  assign sweep_clear = active;
  assign sweep_want  = |active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
    end else if (sweep_issue) begin
      sweep_set <= sweep_set + 8'd1;
    end
  end

  // ==========================================================================
  // Done pulses
  // ==========================================================================

  // Two sweeps of one thread, one for each epoch, can end on the same read.
  // The second pulse then waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_sweep_done <= '0;
      done_pending   <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        rsp_sweep_done[t] <= finished[0][t] || finished[1][t] || done_pending[t];
        done_pending[t]   <= (finished[0][t] && finished[1][t])
                             || (done_pending[t] && (finished[0][t] || finished[1][t]));
      end
    end
  end

  assign busy = sweep_want || |done_pending || |rsp_sweep_done || init_active;

endmodule
