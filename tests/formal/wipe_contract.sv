// ============================================================================
// wipe_contract.sv  Aborted mask held over each signature wipe
// ============================================================================

module wipe_contract #(
  parameter bit ASSUME = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] req_sweep,
  input  logic [7:0] req_mask
);

  logic       reset_seen = 1'b0;
  logic [7:0] sweep_before;
  logic [1:0] reset_before;
  logic       hold;

  always_ff @(posedge clk) begin
    reset_seen   <= reset_seen || !rst_n;
    sweep_before <= req_sweep;
    reset_before <= {reset_before[0], rst_n};
  end

  // The slice wipes a thread's signatures in the cycle after its req_sweep
  // pulse, and all of them two cycles after rst_n is low, because it retimes
  // rst_n once. The mask must cover those cycles from the first edge that
  // sees rst_n low.
  assign hold = !reset_seen || ((sweep_before | {8{!reset_before[1]}}) & ~req_mask) == '0;

  // Assumed at the slice, proved at the unit
  if (ASSUME) begin : g_assume
    always_comb begin
      assume (hold);
    end
  end else begin : g_assert
    always_comb begin
      assert (hold);
    end
  end

endmodule
