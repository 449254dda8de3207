// ============================================================================
// tcu_slice.sv  Conflict unit slice: directory, signatures and MBIST
// ============================================================================

module tcu_slice
  import tcu_slice_pkg::*;
#(
  parameter int SIG_BITS = 96
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        req_clk_en,

  input  logic        req_probe_valid,
  input  logic [42:0] req_probe_addr,
  input  logic        req_probe_inv,
  input  logic        req_acc_valid,
  input  logic [42:0] req_acc_addr,
  input  logic [2:0]  req_acc_thread,
  input  logic        req_acc_write,
  input  logic [7:0]  req_mask,
  input  logic [7:0]  req_epoch,
  input  logic [7:0]  req_sweep,

  output logic        rsp_probe_valid,
  output logic [7:0]  rsp_probe_hit,
  output logic        rsp_acc_valid,
  output logic [2:0]  rsp_acc_thread,
  output logic [7:0]  rsp_acc_hit,
  output logic        rsp_acc_credit,
  output logic        rsp_probe_hold,
  output logic [7:0]  rsp_sweep_done,
  output logic        rsp_drained,
  output logic        rsp_init_done,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [1:0]  mbist_fail,
  output logic [8:0]  mbist_fail_addr
);

  localparam int BANK_BITS  = SIG_BITS / 2;
  localparam int INDEX_BITS = BANK_BITS > 64 ? 7 : BANK_BITS > 32 ? 6 : 5;

  // ==========================================================================
  // Root clock gate and scan exits
  // ==========================================================================

  // rst_n is retimed once on the free-running clock, so that its fanout tree
  // to the synchronous resets starts at a flop rather than late in the input
  // budget, and the gate enable below comes from that flop, not the port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The gate is also held open while reset_n is low, because every flop
  // behind it resets synchronously. It stays open while the slice is not
  // drained, and work in progress does not depend on the top's enable.
  logic gclk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (req_clk_en || !reset_n || !rsp_drained),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  for (genvar c = 0; c < 8; c++) begin : g_scan
    lockup_latch u_lockup (
      .clk (clk),
      .d   (scan_in[c]),
      .q   (scan_out[c])
    );
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic                  p3_valid;
  logic [LINE_BITS-1:0]  p3_line;
  logic                  p3_inv;
  logic [INDEX_BITS-1:0] p3_index0;
  logic [INDEX_BITS-1:0] p3_index1;
  logic [THREADS-1:0]    p3_inflight;

  logic                  issue_valid;
  logic                  issue_sweep;
  logic [LINE_BITS-1:0]  issue_line;
  logic [2:0]            issue_thread;
  logic                  issue_write;
  logic [INDEX_BITS-1:0] issue_index0;
  logic [INDEX_BITS-1:0] issue_index1;

  logic                 a3_valid;
  logic                 a3_sweep;
  logic [LINE_BITS-1:0] a3_line;
  logic [2:0]           a3_thread;
  logic                 a3_write;

  logic                      a4_valid;
  logic                      a4_sweep;
  logic      [LINE_BITS-1:0] a4_line;
  logic      [2:0]           a4_thread;
  logic                      a4_write;
  dir_word_t                 a4_word;
  logic      [1:0]           a4_hit;

  logic                     a5_valid;
  logic                     a5_write;
  logic      [SET_BITS-1:0] a5_set;
  dir_word_t                a5_word;

  logic [1:0][1:0][THREADS-1:0] sig_probe_bits;
  logic [INDEX_BITS-1:0]        sig_access_index0;
  logic [INDEX_BITS-1:0]        sig_access_index1;
  logic [1:0][1:0][THREADS-1:0] sig_access_bits;

  logic                         wb_probe_match;
  way_t      [1:0]              wb_probe_ways;
  logic      [1:0][THREADS-1:0] wb_probe_epochs;
  logic      [SET_BITS-1:0]     wb_access_set;
  logic                         wb_access_match;
  dir_word_t                    wb_access_word;
  logic                         wb_write_p_valid;
  logic      [SET_BITS-1:0]     wb_write_p_set;
  dir_word_t                    wb_write_p_word;
  logic                         wb_grant_p;
  logic                         wb_write_a_valid;
  logic      [SET_BITS-1:0]     wb_write_a_set;
  dir_word_t                    wb_write_a_word;
  logic                         wb_grant_a;
  logic      [3:0]              wb_free;
  logic                         wb_pending_a;
  logic                         wb_empty;

  logic                  victim_load;
  logic [7:0]            victim_hash0;
  logic [7:0]            victim_hash1;
  logic [THREADS-1:0]    victim_read_new;
  logic [THREADS-1:0]    victim_write_new;
  logic                  victim_valid;
  logic [INDEX_BITS-1:0] victim_index0;
  logic [INDEX_BITS-1:0] victim_index1;
  logic [THREADS-1:0]    victim_read;
  logic [THREADS-1:0]    victim_write;

  logic                    sweep_want;
  logic [SET_BITS-1:0]     sweep_set;
  logic                    sweep_issue;
  logic [1:0][THREADS-1:0] sweep_clear;
  logic                    init_active;
  logic [SET_BITS-1:0]     init_set;

  logic                 mbist_active;
  logic                 mbist_enable;
  logic                 mbist_write;
  logic [SET_BITS-1:0]  mbist_address;
  logic [WORD_BITS-1:0] mbist_data;
  logic                 mbist_finished;
  logic                 mbist_busy;

  logic                 sram_p_enable;
  logic                 sram_p_write;
  logic [SET_BITS-1:0]  sram_p_address;
  logic [WORD_BITS-1:0] sram_p_wdata;
  logic [WORD_BITS-1:0] sram_p_rdata;
  logic                 sram_a_enable;
  logic                 sram_a_write;
  logic [SET_BITS-1:0]  sram_a_address;
  logic [WORD_BITS-1:0] sram_a_wdata;
  logic [WORD_BITS-1:0] sram_a_rdata;

  logic queue_empty;
  logic lookup_busy;
  logic sweep_busy;

  // ==========================================================================
  // Units
  // ==========================================================================

  slice_ingress #(
    .INDEX_BITS (INDEX_BITS),
    .BANK_BITS  (BANK_BITS)
  ) u_ingress (
    .clk              (gclk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .req_probe_valid  (req_probe_valid),
    .req_probe_addr   (req_probe_addr),
    .req_probe_inv    (req_probe_inv),
    .req_acc_valid    (req_acc_valid),
    .req_acc_addr     (req_acc_addr),
    .req_acc_thread   (req_acc_thread),
    .req_acc_write    (req_acc_write),
    .rsp_acc_credit   (rsp_acc_credit),
    .p3_valid         (p3_valid),
    .p3_line          (p3_line),
    .p3_inv           (p3_inv),
    .p3_index0        (p3_index0),
    .p3_index1        (p3_index1),
    .p3_inflight      (p3_inflight),
    .a3_valid         (a3_valid),
    .a3_sweep         (a3_sweep),
    .a3_line          (a3_line),
    .a3_thread        (a3_thread),
    .a3_write         (a3_write),
    .a4_valid         (a4_valid),
    .a4_sweep         (a4_sweep),
    .a4_line          (a4_line),
    .a4_thread        (a4_thread),
    .a4_write         (a4_write),
    .a5_valid         (a5_valid),
    .issue_valid      (issue_valid),
    .issue_sweep      (issue_sweep),
    .issue_line       (issue_line),
    .issue_thread     (issue_thread),
    .issue_write      (issue_write),
    .issue_index0     (issue_index0),
    .issue_index1     (issue_index1),
    .wb_free          (wb_free),
    .wb_pending_a     (wb_pending_a),
    .sweep_want       (sweep_want),
    .sweep_set        (sweep_set),
    .sweep_issue      (sweep_issue),
    .init_active      (init_active),
    .init_set         (init_set),
    .mbist_active     (mbist_active),
    .mbist_enable     (mbist_enable),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_data       (mbist_data),
    .wb_write_p_valid (wb_write_p_valid),
    .wb_write_p_set   (wb_write_p_set),
    .wb_write_p_word  (wb_write_p_word),
    .wb_grant_p       (wb_grant_p),
    .wb_write_a_valid (wb_write_a_valid),
    .wb_write_a_set   (wb_write_a_set),
    .wb_write_a_word  (wb_write_a_word),
    .wb_grant_a       (wb_grant_a),
    .sram_p_enable    (sram_p_enable),
    .sram_p_write     (sram_p_write),
    .sram_p_address   (sram_p_address),
    .sram_p_data      (sram_p_wdata),
    .sram_a_enable    (sram_a_enable),
    .sram_a_write     (sram_a_write),
    .sram_a_address   (sram_a_address),
    .sram_a_data      (sram_a_wdata),
    .queue_empty      (queue_empty)
  );

  dir_lookup #(
    .INDEX_BITS (INDEX_BITS)
  ) u_lookup (
    .clk                  (gclk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .req_mask             (req_mask),
    .req_epoch            (req_epoch),
    .p3_valid             (p3_valid),
    .p3_line              (p3_line),
    .p3_inv               (p3_inv),
    .p3_index0            (p3_index0),
    .p3_index1            (p3_index1),
    .p3_inflight          (p3_inflight),
    .issue_valid          (issue_valid),
    .issue_sweep          (issue_sweep),
    .issue_line           (issue_line),
    .issue_thread         (issue_thread),
    .issue_write          (issue_write),
    .issue_index0         (issue_index0),
    .issue_index1         (issue_index1),
    .a3_valid             (a3_valid),
    .a3_sweep             (a3_sweep),
    .a3_line              (a3_line),
    .a3_thread            (a3_thread),
    .a3_write             (a3_write),
    .sig_probe_bits       (sig_probe_bits),
    .sig_access_index0    (sig_access_index0),
    .sig_access_index1    (sig_access_index1),
    .sig_access_bits      (sig_access_bits),
    .wb_probe_match       (wb_probe_match),
    .wb_probe_ways        (wb_probe_ways),
    .wb_probe_epochs      (wb_probe_epochs),
    .wb_access_set        (wb_access_set),
    .wb_access_match      (wb_access_match),
    .wb_access_word       (wb_access_word),
    .a5_valid             (a5_valid),
    .a5_set               (a5_set),
    .a5_word              (a5_word),
    .victim_valid         (victim_valid),
    .victim_read          (victim_read),
    .victim_write         (victim_write),
    .fold_index0          (victim_index0),
    .fold_index1          (victim_index1),
    .sram_p_ways          (sram_p_rdata[103:0]),
    .sram_p_epochs        (sram_p_rdata[120:105]),
    .sram_a_data          (sram_a_rdata),
    .a4_valid             (a4_valid),
    .a4_sweep             (a4_sweep),
    .a4_line              (a4_line),
    .a4_thread            (a4_thread),
    .a4_write             (a4_write),
    .a4_word              (a4_word),
    .a4_hit               (a4_hit),
    .rsp_probe_valid      (rsp_probe_valid),
    .rsp_probe_hit        (rsp_probe_hit),
    .rsp_acc_valid        (rsp_acc_valid),
    .rsp_acc_thread       (rsp_acc_thread),
    .rsp_acc_hit          (rsp_acc_hit),
    .busy                 (lookup_busy)
  );

  dir_update u_update (
    .clk          (gclk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .req_mask     (req_mask),
    .req_epoch    (req_epoch),
    .a4_valid     (a4_valid),
    .a4_sweep     (a4_sweep),
    .a4_line      (a4_line),
    .a4_thread    (a4_thread),
    .a4_write     (a4_write),
    .a4_word      (a4_word),
    .a4_hit       (a4_hit),
    .sweep_clear  (sweep_clear),
    .victim_load  (victim_load),
    .victim_hash0 (victim_hash0),
    .victim_hash1 (victim_hash1),
    .victim_read  (victim_read_new),
    .victim_write (victim_write_new),
    .a5_valid     (a5_valid),
    .a5_write     (a5_write),
    .a5_set       (a5_set),
    .a5_word      (a5_word)
  );

  write_buffer #(
    .INDEX_BITS (INDEX_BITS),
    .BANK_BITS  (BANK_BITS)
  ) u_buffer (
    .clk             (gclk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .a5_write        (a5_write),
    .a5_set          (a5_set),
    .a5_word         (a5_word),
    .victim_load     (victim_load),
    .victim_hash0_in (victim_hash0),
    .victim_hash1_in (victim_hash1),
    .victim_read_in  (victim_read_new),
    .victim_write_in (victim_write_new),
    .victim_valid    (victim_valid),
    .victim_index0   (victim_index0),
    .victim_index1   (victim_index1),
    .victim_read     (victim_read),
    .victim_write    (victim_write),
    .probe_set       (p3_line[SET_BITS-1:0]),
    .probe_match     (wb_probe_match),
    .probe_ways      (wb_probe_ways),
    .probe_epochs    (wb_probe_epochs),
    .access_set      (wb_access_set),
    .access_match    (wb_access_match),
    .access_word     (wb_access_word),
    .write_p_valid   (wb_write_p_valid),
    .write_p_set     (wb_write_p_set),
    .write_p_word    (wb_write_p_word),
    .grant_p         (wb_grant_p),
    .write_a_valid   (wb_write_a_valid),
    .write_a_set     (wb_write_a_set),
    .write_a_word    (wb_write_a_word),
    .grant_a         (wb_grant_a),
    .free_count      (wb_free),
    .pending_a       (wb_pending_a),
    .empty           (wb_empty),
    .rsp_probe_hold  (rsp_probe_hold)
  );

  signature_array #(
    .SIG_BITS   (SIG_BITS),
    .BANK_BITS  (BANK_BITS),
    .INDEX_BITS (INDEX_BITS)
  ) u_signatures (
    .clk              (gclk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .clear            (req_sweep),
    .fold_valid       (victim_valid),
    .fold_index0      (victim_index0),
    .fold_index1      (victim_index1),
    .fold_read        (victim_read),
    .fold_write       (victim_write),
    .probe_index0     (p3_index0),
    .probe_index1     (p3_index1),
    .probe_bits       (sig_probe_bits),
    .access_index0    (sig_access_index0),
    .access_index1    (sig_access_index1),
    .access_bits      (sig_access_bits)
  );

  sweep_engine u_sweep (
    .clk            (gclk),
    .rst_n          (reset_n),
    .req_sweep      (req_sweep),
    .req_epoch      (req_epoch),
    .mbist_start    (mbist_start),
    .mbist_finished (mbist_finished),
    .init_active    (init_active),
    .init_set       (init_set),
    .rsp_init_done  (rsp_init_done),
    .sweep_want     (sweep_want),
    .sweep_set      (sweep_set),
    .sweep_issue    (sweep_issue),
    .sweep_apply    (a4_valid && a4_sweep),
    .sweep_clear    (sweep_clear),
    .rsp_sweep_done (rsp_sweep_done),
    .busy           (sweep_busy)
  );

  mbist_engine u_mbist (
    .clk             (gclk),
    .rst_n           (reset_n),
    .mbist_start     (mbist_start),
    .active          (mbist_active),
    .sram_enable     (mbist_enable),
    .sram_write      (mbist_write),
    .sram_address    (mbist_address),
    .sram_data       (mbist_data),
    .sram_p_data     (sram_p_rdata),
    .sram_a_data     (sram_a_rdata),
    .finished        (mbist_finished),
    .busy            (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  // ==========================================================================
  // Directory SRAMs
  // ==========================================================================

  logic shift;

  assign shift = test_mode && scan_en;

  sram_256x128 u_sram_p (
    .clk        (gclk),
    .shift      (shift),
    .enable     (sram_p_enable),
    .write      (sram_p_write),
    .address    (sram_p_address),
    .write_data (sram_p_wdata),
    .read_data  (sram_p_rdata)
  );

  sram_256x128 u_sram_a (
    .clk        (gclk),
    .shift      (shift),
    .enable     (sram_a_enable),
    .write      (sram_a_write),
    .address    (sram_a_address),
    .write_data (sram_a_wdata),
    .read_data  (sram_a_rdata)
  );

  // ==========================================================================
  // Drained flag
  // ==========================================================================

  // Low from the cycle after any request arrives until every stage, the
  // queue, the buffer, sweeps, initialization, MBIST and the result pulses
  // are quiet.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      rsp_drained <= 1'b0;
    end else begin
      rsp_drained <= !(req_probe_valid || req_acc_valid || |req_sweep || mbist_start
                       || p3_valid || !queue_empty || lookup_busy || a5_valid || victim_valid
                       || !wb_empty || sweep_busy || mbist_busy
                       || rsp_probe_valid || rsp_acc_valid || rsp_acc_credit || rsp_probe_hold);
    end
  end

endmodule
