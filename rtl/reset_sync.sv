// ============================================================================
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_sync_reg;
  logic second_sync_reg;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_sync_reg  <= 1'b0;
      second_sync_reg <= 1'b0;
    end else begin
      first_sync_reg  <= 1'b1;
      second_sync_reg <= first_sync_reg;
    end
  end

  // In test mode the output follows the raw reset pin, so that scan patterns
  // control the reset of every flop that this synchronizer drives.
  assign rst_out_n = test_mode ? rst_in_n : second_sync_reg;

endmodule
