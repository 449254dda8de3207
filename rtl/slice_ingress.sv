// ============================================================================
// slice_ingress.sv  Input registers, access queue and SRAM port arbitration
// ============================================================================

module slice_ingress
  import tcu_slice_pkg::*;
#(
  parameter int INDEX_BITS = 6,
  parameter int BANK_BITS  = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Requests from the top
  input  logic                  req_probe_valid,
  input  logic [LINE_BITS-1:0]  req_probe_addr,
  input  logic                  req_probe_inv,
  input  logic                  req_acc_valid,
  input  logic [LINE_BITS-1:0]  req_acc_addr,
  input  logic [2:0]            req_acc_thread,
  input  logic                  req_acc_write,
  output logic                  rsp_acc_credit,

  // Probe input register, read in P3
  output logic                  p3_valid,
  output logic [LINE_BITS-1:0]  p3_line,
  output logic                  p3_inv,
  output logic [INDEX_BITS-1:0] p3_index0,
  output logic [INDEX_BITS-1:0] p3_index1,
  output logic [THREADS-1:0]    p3_inflight,

  // A3 and A4 contents for the in-flight match
  input  logic                  a3_valid,
  input  logic                  a3_sweep,
  input  logic [LINE_BITS-1:0]  a3_line,
  input  logic [2:0]            a3_thread,
  input  logic                  a3_write,
  input  logic                  a4_valid,
  input  logic                  a4_sweep,
  input  logic [LINE_BITS-1:0]  a4_line,
  input  logic [2:0]            a4_thread,
  input  logic                  a4_write,
  input  logic                  a5_valid,

  // Issue into A3
  output logic                  issue_valid,
  output logic                  issue_sweep,
  output logic [LINE_BITS-1:0]  issue_line,
  output logic [2:0]            issue_thread,
  output logic                  issue_write,
  output logic [INDEX_BITS-1:0] issue_index0,
  output logic [INDEX_BITS-1:0] issue_index1,

  // Write buffer credit and pending writes
  input  logic [3:0]            wb_free,
  input  logic                  wb_pending_a,

  // Sweep reads
  input  logic                  sweep_want,
  input  logic [SET_BITS-1:0]   sweep_set,
  output logic                  sweep_issue,

  // SRAM owners other than the pipelines
  input  logic                  init_active,
  input  logic [SET_BITS-1:0]   init_set,
  input  logic                  mbist_active,
  input  logic                  mbist_enable,
  input  logic                  mbist_write,
  input  logic [SET_BITS-1:0]   mbist_address,
  input  logic [WORD_BITS-1:0]  mbist_data,

  // Buffered writes
  input  logic                  wb_write_p_valid,
  input  logic [SET_BITS-1:0]   wb_write_p_set,
  input  logic [WORD_BITS-1:0]  wb_write_p_word,
  output logic                  wb_grant_p,
  input  logic                  wb_write_a_valid,
  input  logic [SET_BITS-1:0]   wb_write_a_set,
  input  logic [WORD_BITS-1:0]  wb_write_a_word,
  output logic                  wb_grant_a,

  // SRAM ports
  output logic                  sram_p_enable,
  output logic                  sram_p_write,
  output logic [SET_BITS-1:0]   sram_p_address,
  output logic [WORD_BITS-1:0]  sram_p_data,
  output logic                  sram_a_enable,
  output logic                  sram_a_write,
  output logic [SET_BITS-1:0]   sram_a_address,
  output logic [WORD_BITS-1:0]  sram_a_data,

  output logic                  queue_empty
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [2:0]           thread;
    logic                 write;
    logic [7:0]           hash0;
    logic [7:0]           hash1;
  } access_t;

  // ==========================================================================
  // Probe hash (P2) and input register
  // ==========================================================================

  // The hash is computed ahead of the input register and scaled after it,
  // to split the work between the input budget and P3.
  logic [7:0]             probe_hash0;
  logic [7:0]             probe_hash1;
  logic [7:0]             p3_hash0;
  logic [7:0]             p3_hash1;
  logic                   probe_clk;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] slot_match;
  logic [QUEUE_DEPTH-1:0] p3_skip;
  logic [QUEUE_DEPTH-1:0] p3_slot_match;

  signature_hash u_probe_hash (
    .line  (req_probe_addr),
    .hash0 (probe_hash0),
    .hash1 (probe_hash1)
  );

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (req_probe_valid),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    p3_line       <= req_probe_addr;
    p3_inv        <= req_probe_inv;
    p3_hash0      <= probe_hash0;
    p3_hash1      <= probe_hash1;
    p3_skip       <= queue_load;
    p3_slot_match <= slot_match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= req_probe_valid;
    end
  end

  assign p3_index0 = INDEX_BITS'(bank_index(p3_hash0, 8'(BANK_BITS)));
  assign p3_index1 = INDEX_BITS'(bank_index(p3_hash1, 8'(BANK_BITS)));

  // ==========================================================================
  // Access input queue (A2)
  // ==========================================================================

  // Both hashes are taken at the queue input, as for the probe, and stored
  // with the entry. The issue path then only scales the head's hashes.
  logic [7:0] access_hash0;
  logic [7:0] access_hash1;

  signature_hash u_access_hash (
    .line  (req_acc_addr),
    .hash0 (access_hash0),
    .hash1 (access_hash1)
  );

  access_t [QUEUE_DEPTH-1:0] entry;
  logic    [QUEUE_DEPTH-1:0] slot_valid;
  logic    [QUEUE_DEPTH-1:0] slot_issue;
  logic    [1:0]             write_pointer;
  logic    [1:0]             read_pointer;
  access_t                   head;
  logic                      head_valid;
  logic                      access_issue;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic    entry_clk;
    access_t stored;

    assign queue_load[e] = req_acc_valid && write_pointer == 2'(e);
    assign slot_issue[e] = access_issue && read_pointer == 2'(e);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{line:   req_acc_addr,
                  thread: req_acc_thread,
                  write:  req_acc_write,
                  hash0:  access_hash0,
                  hash1:  access_hash1};
    end

    assign entry[e]      = stored;
    assign slot_match[e] = stored.line == req_probe_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      slot_valid    <= '0;
    end else begin
      if (req_acc_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (access_issue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      slot_valid <= (slot_valid & ~slot_issue) | queue_load;
    end
  end

  assign head        = entry[read_pointer];
  assign head_valid  = |slot_valid;
  assign queue_empty = !head_valid;

  // ==========================================================================
  // In-flight match of the P3 probe
  // ==========================================================================

  // Accesses that reached the slice before the probe are ordered ahead of
  // it. Those still in the queue, A3 or A4 have not yet updated the word
  // that the probe reads, and their threads are counted here instead. An
  // access that arrived together with the probe is left out, which orders
  // it after the probe. Queue slots are compared with the probe line in P2
  // and matched in place, which keeps the read pointer off this path. The
  // only slot written at the P3 edge is the skipped one, and an entry that
  // has left by P3 is dropped by its valid bit.
  localparam int SOURCES = QUEUE_DEPTH + 2;

  logic [SOURCES-1:0]      source_match;
  logic [SOURCES-1:0][2:0] source_thread;
  logic [SOURCES-1:0]      source_write;
  logic [THREADS-1:0]      inflight_read;
  logic [THREADS-1:0]      inflight_write;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      source_match[e]  = slot_valid[e] && !p3_skip[e] && p3_slot_match[e];
      source_thread[e] = entry[e].thread;
      source_write[e]  = entry[e].write;
    end

    source_match[QUEUE_DEPTH]  = a3_valid && !a3_sweep && a3_line == p3_line;
    source_thread[QUEUE_DEPTH] = a3_thread;
    source_write[QUEUE_DEPTH]  = a3_write;

    source_match[QUEUE_DEPTH+1]  = a4_valid && !a4_sweep && a4_line == p3_line;
    source_thread[QUEUE_DEPTH+1] = a4_thread;
    source_write[QUEUE_DEPTH+1]  = a4_write;
  end

  always_comb begin
    inflight_read  = '0;
    inflight_write = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (source_match[s] && source_thread[s] == 3'(t)) begin
          inflight_read[t]  = 1'b1;
          inflight_write[t] = inflight_write[t] || source_write[s];
        end
      end
    end
  end

  assign p3_inflight = p3_inv ? (inflight_read | inflight_write) : inflight_write;

  // ==========================================================================
  // Issue into A3
  // ==========================================================================

  // A sweep read that has waited 15 cycles goes ahead of the next access.
  // Without this, accesses streaming into one slice could hold a sweep off
  // for ever.
  logic [3:0] sweep_wait;
  logic       sweep_urgent;
  logic       credit_ok;
  logic [1:0] inflight;
  logic       blocked;

  assign inflight     = 2'(a3_valid) + 2'(a4_valid) + 2'(a5_valid);
  assign credit_ok    = wb_free > 4'(inflight);
  assign blocked      = init_active || mbist_active;
  assign sweep_urgent = sweep_wait == 4'd15;

  assign access_issue = head_valid && credit_ok && !blocked && !(sweep_urgent && sweep_want);
  assign sweep_issue  = sweep_want && credit_ok && !blocked && !access_issue
                        && (!wb_pending_a || sweep_urgent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait     <= '0;
      rsp_acc_credit <= 1'b0;
    end else begin
      if (sweep_issue || !sweep_want) begin
        sweep_wait <= '0;
      end else if (!sweep_urgent) begin
        sweep_wait <= sweep_wait + 4'd1;
      end
      rsp_acc_credit <= access_issue;
    end
  end

  assign issue_valid  = access_issue || sweep_issue;
  assign issue_sweep  = !access_issue;
  assign issue_line   = access_issue ? head.line : {{TAG_BITS{1'b0}}, sweep_set};
  assign issue_thread = head.thread;
  assign issue_write  = head.write;

  assign issue_index0 = INDEX_BITS'(bank_index(head.hash0, 8'(BANK_BITS)));
  assign issue_index1 = INDEX_BITS'(bank_index(head.hash1, 8'(BANK_BITS)));

  // ==========================================================================
  // SRAM port arbitration
  // ==========================================================================

  // SRAM P: MBIST, initialization, probe read, buffered write
  always_comb begin
    wb_grant_p     = 1'b0;
    sram_p_enable  = 1'b0;
    sram_p_write   = 1'b0;
    sram_p_address = p3_line[SET_BITS-1:0];
    sram_p_data    = wb_write_p_word;

    if (mbist_active) begin
      sram_p_enable  = mbist_enable;
      sram_p_write   = mbist_write;
      sram_p_address = mbist_address;
      sram_p_data    = mbist_data;
    end else if (init_active) begin
      sram_p_enable  = 1'b1;
      sram_p_write   = 1'b1;
      sram_p_address = init_set;
      sram_p_data    = '0;
    end else if (p3_valid) begin
      sram_p_enable  = 1'b1;
    end else if (wb_write_p_valid) begin
      wb_grant_p     = 1'b1;
      sram_p_enable  = 1'b1;
      sram_p_write   = 1'b1;
      sram_p_address = wb_write_p_set;
    end
  end

  // SRAM A: MBIST, initialization, access or sweep read, buffered write
  always_comb begin
    wb_grant_a     = 1'b0;
    sram_a_enable  = 1'b0;
    sram_a_write   = 1'b0;
    sram_a_address = a3_line[SET_BITS-1:0];
    sram_a_data    = wb_write_a_word;

    if (mbist_active) begin
      sram_a_enable  = mbist_enable;
      sram_a_write   = mbist_write;
      sram_a_address = mbist_address;
      sram_a_data    = mbist_data;
    end else if (init_active) begin
      sram_a_enable  = 1'b1;
      sram_a_write   = 1'b1;
      sram_a_address = init_set;
      sram_a_data    = '0;
    end else if (a3_valid) begin
      sram_a_enable  = 1'b1;
    end else if (wb_write_a_valid) begin
      wb_grant_a     = 1'b1;
      sram_a_enable  = 1'b1;
      sram_a_write   = 1'b1;
      sram_a_address = wb_write_a_set;
    end
  end

endmodule
