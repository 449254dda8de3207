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
  input  logic [INDEX_BITS-1:0]        fold_index0,
  input  logic [INDEX_BITS-1:0]        fold_index1,
  input  logic [THREADS-1:0]           fold_read,
  input  logic [THREADS-1:0]           fold_write,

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

  logic [BANK_BITS-1:0] fold_bit0;
  logic [BANK_BITS-1:0] fold_bit1;

  assign fold_bit0 = BANK_BITS'(1) << fold_index0;
  assign fold_bit1 = BANK_BITS'(1) << fold_index1;

  // ==========================================================================
  // Signatures, one clock gate per thread and direction
  // ==========================================================================

  // The clear is registered, so that req_sweep drives one flop for each
  // thread, and the banks are wiped in the cycle after the pulse. Reads in
  // that cycle return zero for the thread, as if the wipe had come with the
  // pulse. The wipe also drops a fold in either cycle, which can still carry
  // the finished transaction's bits because the update uses the mask of the
  // previous cycle.
  logic [THREADS-1:0] wipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wipe <= '1;
    end else begin
      wipe <= clear;
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic                 fold_here;
      logic                 bank_clk;
      logic [BANK_BITS-1:0] bank0;
      logic [BANK_BITS-1:0] bank1;

      // Reset works through the flash clear, and the signature flops need no
      // reset of their own.
      assign fold_here = fold_valid && (d == 0 ? fold_read[t] : fold_write[t]);

      clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (fold_here || wipe[t]),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank0 <= wipe[t] ? '0 : bank0 | fold_bit0;
        bank1 <= wipe[t] ? '0 : bank1 | fold_bit1;
      end

      assign probe_bits[d][0][t]  = bank0[probe_index0] && !wipe[t];
      assign probe_bits[d][1][t]  = bank1[probe_index1] && !wipe[t];
      assign access_bits[d][0][t] = bank0[access_index0] && !wipe[t];
      assign access_bits[d][1][t] = bank1[access_index1] && !wipe[t];
    end
  end

endmodule
