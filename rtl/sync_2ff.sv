// ============================================================================
// sync_2ff.sv  Two-flop synchronizer for single-bit crossings
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Both stages are left without reset. The signal behind a stage settles
  // within two edges after any reset, and a reset that cleared the stages
  // would itself look like an edge to the receiving logic.
  logic [WIDTH-1:0] first_sync_reg;
  logic [WIDTH-1:0] second_sync_reg;

  always_ff @(posedge clk) begin
    first_sync_reg  <= d;
    second_sync_reg <= first_sync_reg;
  end

  assign q = second_sync_reg;

endmodule
