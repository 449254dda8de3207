// ============================================================================
// sram_256x128.sv  Directory SRAM macro wrapper
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         shift,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Held off during scan shift, so that shifted patterns neither write the
  // macro nor draw its read current.
  logic chip_enable;

  assign chip_enable = enable & ~shift;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
