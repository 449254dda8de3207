// ============================================================================
// kit_cells.sv  Models of the kit cells used by the RTL wrappers
// ============================================================================

// Only the local simulation targets read this file. Sign-off builds its own
// models of kit cells from the Liberty files.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DLLx1_ASAP7_75t_L (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
