// ============================================================================
// wipe_unit_check.sv  Thread and sweep invariants behind the wipe contract
// ============================================================================

module wipe_unit_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic [7:0]  req_sweep,
  input  logic [7:0]  req_mask,
  input  logic [7:0]  req_epoch,
  input  logic [7:0]  active,
  input  logic [15:0] state_code,
  input  logic [7:0]  running,
  input  logic [7:0]  running_epoch,
  input  logic [7:0]  queued,
  input  logic [7:0]  txn_busy,
  input  logic        txn_ready,
  input  logic        held_commit,
  input  logic        held_active,
  input  logic [2:0]  held_thread
);

  wipe_contract #(
    .ASSUME (1'b0)
  ) u_contract (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_sweep (req_sweep),
    .req_mask  (req_mask)
  );

  logic [7:0] idle;
  logic [7:0] stale;
  logic       held_begin;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      idle[t] = state_code[2*t +: 2] == 2'b00;
    end
  end

  assign stale      = running_epoch ^ req_epoch;
  assign held_begin = txn_ready && !held_commit && !held_active;

  // Reset pin low until the first edge
  always_comb begin
    if (!u_contract.reset_seen) begin
      assume (!pin_rst_n);
    end
  end

  always_comb begin
    if (u_contract.reset_seen) begin
      // Thread view
      assert (req_mask == ~active);
      assert (((running | queued) & idle) == '0);

      // Sweep queue
      assert ((queued & ~running) == '0);
      assert ((queued & ~stale) == '0);
      assert ((queued & active) == '0);
      assert ((running & active & ~stale) == '0);

      // Begin admission
      assert ((running & stale & ~active & ~txn_busy) == '0);
      assert (!(held_begin && running[held_thread] && stale[held_thread]));
    end
  end

endmodule

bind tcu wipe_unit_check u_wipe_check (
  .clk           (clk),
  .rst_n         (clk_rst_n),
  .pin_rst_n     (rst_n),
  .req_sweep     (req_sweep),
  .req_mask      (req_mask),
  .req_epoch     (req_epoch),
  .active        (active),
  .state_code    (state_code),
  .running       (u_sweep_control.running),
  .running_epoch (u_sweep_control.running_epoch),
  .queued        (u_sweep_control.queued),
  .txn_busy      (txn_busy),
  .txn_ready     (txn_ready),
  .held_commit   (u_thread_state.held_commit),
  .held_active   (u_thread_state.held_active),
  .held_thread   (u_thread_state.held_thread)
);
