// ============================================================================
// cells.v  Four-state models of the SRAM macro and kit cells
// ============================================================================

// The SRAM holds unknown words until written, so that a read before zero
// initialization carries X to whatever uses it.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DLLx1_ASAP7_75t_L (
  output reg  Q,
  input  wire D,
  input  wire CLK
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
