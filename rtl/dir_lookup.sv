// ============================================================================
// dir_lookup.sv  Directory read, tag compare and result registers
// ============================================================================

module dir_lookup
  import tcu_slice_pkg::*;
#(
  parameter int INDEX_BITS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [THREADS-1:0]           req_mask,
  input  logic [THREADS-1:0]           req_epoch,

  // Probe in P3
  input  logic                         p3_valid,
  input  logic [LINE_BITS-1:0]         p3_line,
  input  logic                         p3_inv,
  input  logic [INDEX_BITS-1:0]        p3_index0,
  input  logic [INDEX_BITS-1:0]        p3_index1,
  input  logic [THREADS-1:0]           p3_inflight,

  // Access or sweep read from A2
  input  logic                         issue_valid,
  input  logic                         issue_sweep,
  input  logic [LINE_BITS-1:0]         issue_line,
  input  logic [2:0]                   issue_thread,
  input  logic                         issue_write,
  input  logic [INDEX_BITS-1:0]        issue_index0,
  input  logic [INDEX_BITS-1:0]        issue_index1,

  // Stage state
  output logic                         a3_valid,
  output logic                         a3_sweep,
  output logic [LINE_BITS-1:0]         a3_line,
  output logic [2:0]                   a3_thread,
  output logic                         a3_write,

  // Signature lookups
  input  logic [1:0][1:0][THREADS-1:0] sig_probe_bits,
  output logic [INDEX_BITS-1:0]        sig_access_index0,
  output logic [INDEX_BITS-1:0]        sig_access_index1,
  input  logic [1:0][1:0][THREADS-1:0] sig_access_bits,

  // Write buffer lookups
  input  logic                         wb_probe_match,
  input  way_t [1:0]                   wb_probe_ways,
  input  logic [1:0][THREADS-1:0]      wb_probe_epochs,
  output logic [SET_BITS-1:0]          wb_access_set,
  input  logic                         wb_access_match,
  input  dir_word_t                    wb_access_word,

  // Newest word in A5
  input  logic                         a5_valid,
  input  logic [SET_BITS-1:0]          a5_set,
  input  dir_word_t                    a5_word,

  // Victim entry, folding at the end of this cycle
  input  logic                         victim_valid,
  input  logic [THREADS-1:0]           victim_read,
  input  logic [THREADS-1:0]           victim_write,
  input  logic [INDEX_BITS-1:0]        fold_index0,
  input  logic [INDEX_BITS-1:0]        fold_index1,

  // SRAM read data
  input  way_t [1:0]                   sram_p_ways,
  input  logic [1:0][THREADS-1:0]      sram_p_epochs,
  input  dir_word_t                    sram_a_data,

  // A4 towards the update
  output logic                         a4_valid,
  output logic                         a4_sweep,
  output logic [LINE_BITS-1:0]         a4_line,
  output logic [2:0]                   a4_thread,
  output logic                         a4_write,
  output dir_word_t                    a4_word,
  output logic [1:0]                   a4_hit,

  // Results
  output logic                         rsp_probe_valid,
  output logic [THREADS-1:0]           rsp_probe_hit,
  output logic                         rsp_acc_valid,
  output logic [2:0]                   rsp_acc_thread,
  output logic [THREADS-1:0]           rsp_acc_hit,

  output logic                         busy
);

  // ==========================================================================
  // Fold in flight
  // ==========================================================================

  // A lookup that reads the signatures while the victim entry is folding
  // adds the fold itself, so that it sees the signatures as they will be
  // once the eviction is complete, aliased lines included.
  function automatic logic [1:0][1:0][THREADS-1:0] with_fold(
    input  logic [1:0][1:0][THREADS-1:0] bits,
    input  logic [INDEX_BITS-1:0]        index0,
    input  logic [INDEX_BITS-1:0]        index1
  );
    logic [1:0][THREADS-1:0]      folding;
    logic [1:0][1:0][THREADS-1:0] merged;
    folding[0] = victim_valid ? victim_read  : '0;
    folding[1] = victim_valid ? victim_write : '0;
    for (int d = 0; d < 2; d++) begin
      merged[d][0] = bits[d][0] | (fold_index0 == index0 ? folding[d] : '0);
      merged[d][1] = bits[d][1] | (fold_index1 == index1 ? folding[d] : '0);
    end
    return merged;
  endfunction

  function automatic logic [THREADS-1:0] signature_hit(
    input  logic [1:0][1:0][THREADS-1:0] bits,
    input  logic                         with_read
  );
    logic [THREADS-1:0] read_hit;
    logic [THREADS-1:0] write_hit;
    read_hit  = bits[0][0] & bits[0][1];
    write_hit = bits[1][0] & bits[1][1];
    return with_read ? (read_hit | write_hit) : write_hit;
  endfunction

  // ==========================================================================
  // Probe P3: signature and write buffer lookups
  // ==========================================================================

  logic [SET_BITS-1:0] p3_set;

  assign p3_set = p3_line[SET_BITS-1:0];

  logic [THREADS-1:0]      p3_signature;
  logic                    p3_copy_valid;
  way_t [1:0]              p3_copy_ways;
  logic [1:0][THREADS-1:0] p3_copy_epochs;

  // A signature hit also needs the thread unmasked at the read. A thread that
  // ends and begins again between P3 and P4 would otherwise be charged with a
  // line of its previous attempt.
  assign p3_signature = signature_hit(with_fold(sig_probe_bits, p3_index0, p3_index1), p3_inv)
                        & ~req_mask;

  // The A5 word is newer than any buffered word of its set.
  always_comb begin
    p3_copy_valid  = 1'b1;
    p3_copy_ways   = wb_probe_ways;
    p3_copy_epochs = wb_probe_epochs;
    if (a5_valid && a5_set == p3_set) begin
      p3_copy_ways   = a5_word.way;
      p3_copy_epochs = a5_word.epoch;
    end else if (!wb_probe_match) begin
      p3_copy_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Probe P4: directory read, compare and result
  // ==========================================================================

  logic                    p4_valid;
  logic [TAG_BITS-1:0]     p4_tag;
  logic                    p4_inv;
  logic                    p4_copy_valid;
  way_t [1:0]              p4_copy_ways;
  logic [1:0][THREADS-1:0] p4_copy_epochs;
  logic [THREADS-1:0]      p4_other;
  logic                    p4_clk;

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_tag         <= p3_line[LINE_BITS-1:SET_BITS];
    p4_inv         <= p3_inv;
    p4_copy_valid  <= p3_copy_valid;
    p4_copy_ways   <= p3_copy_ways;
    p4_copy_epochs <= p3_copy_epochs;
    p4_other       <= p3_signature | p3_inflight;
  end

  way_t [1:0]              p4_ways;
  logic [1:0][THREADS-1:0] p4_epochs;
  logic [THREADS-1:0]      p4_directory;

  assign p4_ways   = p4_copy_valid ? p4_copy_ways : sram_p_ways;
  assign p4_epochs = p4_copy_valid ? p4_copy_epochs : sram_p_epochs;

  always_comb begin
    p4_directory = '0;
    for (int w = 0; w < 2; w++) begin
      if (p4_ways[w].valid && p4_ways[w].tag == p4_tag) begin
        p4_directory = p4_directory
                       | ((p4_inv ? (p4_ways[w].read | p4_ways[w].write) : p4_ways[w].write)
                          & ~(p4_epochs[w] ^ req_epoch));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid        <= 1'b0;
      rsp_probe_valid <= 1'b0;
      rsp_probe_hit   <= '0;
    end else begin
      p4_valid        <= p3_valid;
      rsp_probe_valid <= p4_valid;
      rsp_probe_hit   <= p4_valid ? (p4_directory | p4_other) & ~req_mask : '0;
    end
  end

  // ==========================================================================
  // Access A3: signature and write buffer lookups
  // ==========================================================================

  logic [INDEX_BITS-1:0] a3_index0;
  logic [INDEX_BITS-1:0] a3_index1;
  logic                  a3_clk;

  clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_sweep  <= issue_sweep;
    a3_line   <= issue_line;
    a3_thread <= issue_thread;
    a3_write  <= issue_write;
    a3_index0 <= issue_index0;
    a3_index1 <= issue_index1;
  end

  assign sig_access_index0 = a3_index0;
  assign sig_access_index1 = a3_index1;
  assign wb_access_set     = a3_line[SET_BITS-1:0];

  logic      [1:0][1:0][THREADS-1:0] a3_signature_bits;
  logic                              a3_from_a5;
  logic                              a3_copy_valid;
  dir_word_t                         a3_copy_word;

  // Masked at the read as in P3. The fold added in A4 is masked there.
  always_comb begin
    a3_signature_bits = with_fold(sig_access_bits, a3_index0, a3_index1);
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 2; b++) begin
        a3_signature_bits[d][b] = a3_signature_bits[d][b] & ~req_mask;
      end
    end
  end

  // The op now in A4 will be in A5 when this one reads, and its word is then
  // taken straight from the A5 register.
  assign a3_from_a5 = a4_valid && a4_line[SET_BITS-1:0] == a3_line[SET_BITS-1:0];

  always_comb begin
    a3_copy_valid = 1'b1;
    a3_copy_word  = wb_access_word;
    if (a5_valid && a5_set == a3_line[SET_BITS-1:0]) begin
      a3_copy_word = a5_word;
    end else if (!wb_access_match) begin
      a3_copy_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Access A4: directory read, compare and result
  // ==========================================================================

  logic                              a4_from_a5;
  logic                              a4_copy_valid;
  dir_word_t                         a4_copy_word;
  logic      [INDEX_BITS-1:0]        a4_index0;
  logic      [INDEX_BITS-1:0]        a4_index1;
  logic      [1:0][1:0][THREADS-1:0] a4_signature_bits;
  logic                              a4_clk;

  clock_gate u_a4_gate (
    .clk         (clk),
    .enable      (a3_valid),
    .test_enable (scan_en),
    .gated_clk   (a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    a4_sweep          <= a3_sweep;
    a4_line           <= a3_line;
    a4_thread         <= a3_thread;
    a4_write          <= a3_write;
    a4_from_a5        <= a3_from_a5;
    a4_copy_valid     <= a3_copy_valid;
    a4_copy_word      <= a3_copy_word;
    a4_index0         <= a3_index0;
    a4_index1         <= a3_index1;
    a4_signature_bits <= a3_signature_bits;
  end

  // Newest word: A5, then the copy taken in A3, then SRAM A
  always_comb begin
    if (a4_from_a5) begin
      a4_word = a5_word;
    end else if (a4_copy_valid) begin
      a4_word = a4_copy_word;
    end else begin
      a4_word = sram_a_data;
    end
  end

  logic [THREADS-1:0] a4_directory;
  logic [THREADS-1:0] a4_signature;
  logic [THREADS-1:0] a4_others;

  always_comb begin
    a4_directory = '0;
    for (int w = 0; w < 2; w++) begin
      a4_hit[w] = a4_word.way[w].valid && a4_word.way[w].tag == a4_line[LINE_BITS-1:SET_BITS];
      if (a4_hit[w]) begin
        a4_directory = a4_directory
                       | ((a4_write ? (a4_word.way[w].read | a4_word.way[w].write) : a4_word.way[w].write)
                          & ~(a4_word.epoch[w] ^ req_epoch));
      end
    end
  end

  // The op now in A5 evicted after this lookup read the signatures.
  assign a4_signature = signature_hit(with_fold(a4_signature_bits, a4_index0, a4_index1), a4_write);

  assign a4_others = ~req_mask & ~(THREADS'(1) << a4_thread);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid       <= 1'b0;
      a4_valid       <= 1'b0;
      rsp_acc_valid  <= 1'b0;
      rsp_acc_thread <= '0;
      rsp_acc_hit    <= '0;
    end else begin
      a3_valid       <= issue_valid;
      a4_valid       <= a3_valid;
      rsp_acc_valid  <= a4_valid && !a4_sweep;
      rsp_acc_thread <= a4_valid && !a4_sweep ? a4_thread : '0;
      rsp_acc_hit    <= a4_valid && !a4_sweep && !req_mask[a4_thread]
                        ? (a4_directory | a4_signature) & a4_others
                        : '0;
    end
  end

  assign busy = p3_valid || p4_valid || a3_valid || a4_valid;

endmodule
