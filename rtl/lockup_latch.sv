// ============================================================================
// lockup_latch.sv  Scan lockup latch wrapper, open while clk is low
// ============================================================================

module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_L u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
