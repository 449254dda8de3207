// ============================================================================
// write_buffer.sv  Directory write buffer, victim entry and bypass
// ============================================================================

module write_buffer
  import tcu_slice_pkg::*;
#(
  parameter int INDEX_BITS = 6,
  parameter int BANK_BITS  = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // New word from A5
  input  logic                    a5_write,
  input  logic [SET_BITS-1:0]     a5_set,
  input  dir_word_t               a5_word,

  // Evicted way from A4, held through A5
  input  logic                    victim_load,
  input  logic [7:0]              victim_hash0_in,
  input  logic [7:0]              victim_hash1_in,
  input  logic [THREADS-1:0]      victim_read_in,
  input  logic [THREADS-1:0]      victim_write_in,
  output logic                    victim_valid,
  output logic [INDEX_BITS-1:0]   victim_index0,
  output logic [INDEX_BITS-1:0]   victim_index1,
  output logic [THREADS-1:0]      victim_read,
  output logic [THREADS-1:0]      victim_write,

  // Bypass lookups
  input  logic [SET_BITS-1:0]     probe_set,
  output logic                    probe_match,
  output way_t [1:0]              probe_ways,
  output logic [1:0][THREADS-1:0] probe_epochs,
  input  logic [SET_BITS-1:0]     access_set,
  output logic                    access_match,
  output dir_word_t               access_word,

  // Writes to the two copies
  output logic                    write_p_valid,
  output logic [SET_BITS-1:0]     write_p_set,
  output dir_word_t               write_p_word,
  input  logic                    grant_p,
  output logic                    write_a_valid,
  output logic [SET_BITS-1:0]     write_a_set,
  output dir_word_t               write_a_word,
  input  logic                    grant_a,

  // Occupancy
  output logic [3:0]              free_count,
  output logic                    pending_a,
  output logic                    empty,
  output logic                    rsp_probe_hold
);

  localparam int ENTRY_INDEX_BITS = 3;
  localparam int HOLD_FREE_LIMIT  = 4;
  localparam int HOLD_SPACING     = 4;

  logic      [WB_ENTRIES-1:0]               valid;
  logic      [WB_ENTRIES-1:0]               pending_p_entry;
  logic      [WB_ENTRIES-1:0]               pending_a_entry;
  logic      [WB_ENTRIES-1:0][SET_BITS-1:0] entry_set;
  dir_word_t [WB_ENTRIES-1:0]               entry_word;

  // ==========================================================================
  // Entry choice for a new word
  // ==========================================================================

  // A word for a set that is already buffered replaces that entry. Every set
  // then has at most one entry, and the bypass needs no age order.
  logic [WB_ENTRIES-1:0] same_set;
  logic [WB_ENTRIES-1:0] first_free;
  logic [WB_ENTRIES-1:0] load;

  always_comb begin
    first_free = '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--) begin
      same_set[e] = valid[e] && entry_set[e] == a5_set;
      if (!valid[e]) begin
        first_free    = '0;
        first_free[e] = 1'b1;
      end
    end
    load = a5_write ? (|same_set ? same_set : first_free) : '0;
  end

  // ==========================================================================
  // SRAM write choice
  // ==========================================================================

  logic [ENTRY_INDEX_BITS-1:0] select_p;
  logic [ENTRY_INDEX_BITS-1:0] select_a;

  always_comb begin
    select_p = '0;
    select_a = '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--) begin
      if (pending_p_entry[e]) begin
        select_p = ENTRY_INDEX_BITS'(e);
      end
      if (pending_a_entry[e]) begin
        select_a = ENTRY_INDEX_BITS'(e);
      end
    end
  end

  assign write_p_valid = |pending_p_entry;
  assign write_p_set   = entry_set[select_p];
  assign write_p_word  = entry_word[select_p];
  assign write_a_valid = |pending_a_entry;
  assign write_a_set   = entry_set[select_a];
  assign write_a_word  = entry_word[select_a];

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_entry
    logic                     entry_clk;
    logic                     written_p;
    logic                     written_a;
    logic      [SET_BITS-1:0] stored_set;
    dir_word_t                stored_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_set  <= a5_set;
      stored_word <= a5_word;
    end

    assign entry_set[e]  = stored_set;
    assign entry_word[e] = stored_word;

    assign written_p = grant_p && select_p == ENTRY_INDEX_BITS'(e);
    assign written_a = grant_a && select_a == ENTRY_INDEX_BITS'(e);

    // A load in the cycle of a write keeps the entry pending, since the copy
    // received the older word.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_p_entry[e] <= 1'b0;
        pending_a_entry[e] <= 1'b0;
      end else begin
        pending_p_entry[e] <= load[e] || (pending_p_entry[e] && !written_p);
        pending_a_entry[e] <= load[e] || (pending_a_entry[e] && !written_a);
      end
    end
  end

  // An entry lives until both copies hold its word.
  assign valid = pending_p_entry | pending_a_entry;

  // ==========================================================================
  // Bypass lookups
  // ==========================================================================

  logic [WB_ENTRIES-1:0] probe_hit;
  logic [WB_ENTRIES-1:0] access_hit;

  always_comb begin
    probe_ways   = '0;
    probe_epochs = '0;
    access_word  = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      probe_hit[e]  = valid[e] && entry_set[e] == probe_set;
      access_hit[e] = valid[e] && entry_set[e] == access_set;
      probe_ways    = probe_ways   | (probe_hit[e]  ? entry_word[e].way   : '0);
      probe_epochs  = probe_epochs | (probe_hit[e]  ? entry_word[e].epoch : '0);
      access_word   = access_word  | (access_hit[e] ? entry_word[e]       : '0);
    end
  end

  assign probe_match  = |probe_hit;
  assign access_match = |access_hit;

  // ==========================================================================
  // Victim entry
  // ==========================================================================

  logic       victim_clk;
  logic [7:0] victim_hash0;
  logic [7:0] victim_hash1;

  clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_hash0 <= victim_hash0_in;
    victim_hash1 <= victim_hash1_in;
    victim_read  <= victim_read_in;
    victim_write <= victim_write_in;
  end

  assign victim_index0 = INDEX_BITS'(bank_index(victim_hash0, 8'(BANK_BITS)));
  assign victim_index1 = INDEX_BITS'(bank_index(victim_hash1, 8'(BANK_BITS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= victim_load;
    end
  end

  // ==========================================================================
  // Occupancy and probe hold
  // ==========================================================================

  always_comb begin
    free_count = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      free_count = free_count + 4'(!valid[e]);
    end
  end

  assign pending_a = |pending_a_entry;
  assign empty     = !(|valid);

  // rsp_probe_hold high in cycle n keeps P3 empty in cycle n+3, which gives
  // SRAM P to a buffered write. A new hold waits until that slot has passed,
  // so that a low-water episode takes one probe slot at a time. Only an
  // entry that waits for SRAM P alone asks for a slot. One that still waits
  // for SRAM A is held up by that copy, and SRAM P writes it in any cycle
  // without a probe.
  logic [2:0] hold_gap;
  logic       hold_next;
  logic       waits_p_alone;

  assign waits_p_alone = |(pending_p_entry & ~pending_a_entry);
  assign hold_next     = hold_gap == '0 && free_count <= 4'(HOLD_FREE_LIMIT) && waits_p_alone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_probe_hold <= 1'b0;
      hold_gap       <= '0;
    end else begin
      rsp_probe_hold <= hold_next;
      if (hold_next) begin
        hold_gap <= 3'(HOLD_SPACING);
      end else if (hold_gap != '0) begin
        hold_gap <= hold_gap - 3'd1;
      end
    end
  end

endmodule
