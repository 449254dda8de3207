// ============================================================================
// signature_array.sv  Per-thread read and write signatures
// ============================================================================

module signature_array
  import tcu_slice_pkg::*;
#(
  parameter int SIG_BITS   = 128,
  parameter int BANK_BITS  = SIG_BITS / 2,
  parameter int INDEX_BITS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Flash clear at the start of a sweep
  input  logic [THREADS-1:0]           clear,

  // Fold of the victim entry
  input  logic                         fold_valid,
  input  logic [LINE_BITS-1:0]         fold_line,
  input  logic [THREADS-1:0]           fold_read,
  input  logic [THREADS-1:0]           fold_write,

  output logic [INDEX_BITS-1:0]        fold_index0,
  output logic [INDEX_BITS-1:0]        fold_index1,

  // Lookup ports, one bit per direction, bank and thread
  input  logic [INDEX_BITS-1:0]        probe_index0,
  input  logic [INDEX_BITS-1:0]        probe_index1,
  output logic [1:0][1:0][THREADS-1:0] probe_bits,
  input  logic [INDEX_BITS-1:0]        access_index0,
  input  logic [INDEX_BITS-1:0]        access_index1,
  output logic [1:0][1:0][THREADS-1:0] access_bits
);

  // ==========================================================================
  // Fold position
  // ==========================================================================

  logic [7:0]           fold_hash0;
  logic [7:0]           fold_hash1;
  logic [BANK_BITS-1:0] fold_bit0;
  logic [BANK_BITS-1:0] fold_bit1;

  signature_hash u_fold_hash (
    .line  (fold_line),
    .hash0 (fold_hash0),
    .hash1 (fold_hash1)
  );

  assign fold_index0 = INDEX_BITS'(bank_index(fold_hash0, 8'(BANK_BITS)));
  assign fold_index1 = INDEX_BITS'(bank_index(fold_hash1, 8'(BANK_BITS)));

  assign fold_bit0 = BANK_BITS'(1) << fold_index0;
  assign fold_bit1 = BANK_BITS'(1) << fold_index1;

  // ==========================================================================
  // Signatures, one clock gate per thread and direction
  // ==========================================================================

  // The update counts live bits with the aborted mask of the previous cycle.
  // A victim that folds in the cycle after a thread's clear can therefore
  // still carry that thread's finished bits, and such a fold is dropped.
  logic [THREADS-1:0] cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= '0;
    end else begin
      cleared <= clear;
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic                 fold_here;
      logic                 wipe;
      logic                 bank_clk;
      logic [BANK_BITS-1:0] bank0;
      logic [BANK_BITS-1:0] bank1;

      // Reset works through the flash clear, and the signature flops need no
      // reset of their own.
      assign fold_here = fold_valid && !cleared[t] && (d == 0 ? fold_read[t] : fold_write[t]);
      assign wipe      = clear[t] || !rst_n;

      clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (fold_here || wipe),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank0 <= wipe ? '0 : bank0 | fold_bit0;
        bank1 <= wipe ? '0 : bank1 | fold_bit1;
      end

      assign probe_bits[d][0][t]  = bank0[probe_index0];
      assign probe_bits[d][1][t]  = bank1[probe_index1];
      assign access_bits[d][0][t] = bank0[access_index0];
      assign access_bits[d][1][t] = bank1[access_index1];
    end
  end

endmodule
