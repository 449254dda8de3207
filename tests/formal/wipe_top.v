// ============================================================================
// wipe_top.v  Clock of the wipe proofs
// ============================================================================

// Read with -DWIPE_DESIGN set to the module under proof. Its other inputs are
// left open and become free inputs of the proof.
module wipe_top;

  // Clock edge every second step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  `WIPE_DESIGN u_design (
    .clk (clk)
  );

endmodule
