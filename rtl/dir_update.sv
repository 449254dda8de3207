// ============================================================================
// dir_update.sv  New directory word, victim choice and sweep clear
// ============================================================================

module dir_update
  import tcu_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [THREADS-1:0]      req_mask,
  input  logic [THREADS-1:0]      req_epoch,

  // Op in A4 with its newest word and tag compare
  input  logic                    a4_valid,
  input  logic                    a4_sweep,
  input  logic [LINE_BITS-1:0]    a4_line,
  input  logic [2:0]              a4_thread,
  input  logic                    a4_write,
  input  dir_word_t               a4_word,
  input  logic [1:0]              a4_hit,

  // Sweeps in progress, by epoch value and thread
  input  logic [1:0][THREADS-1:0] sweep_clear,

  // Evicted way towards the victim entry
  output logic                    victim_load,
  output logic [7:0]              victim_hash0,
  output logic [7:0]              victim_hash1,
  output logic [THREADS-1:0]      victim_read,
  output logic [THREADS-1:0]      victim_write,

  // A5 register
  output logic                    a5_valid,
  output logic                    a5_write,
  output logic [SET_BITS-1:0]     a5_set,
  output dir_word_t               a5_word
);

  // ==========================================================================
  // Live bits and victim choice
  // ==========================================================================

  // The update takes the aborted mask and the epochs of the previous cycle
  // from flops here. Both inputs arrive late in the cycle, and the victim
  // choice and new word cannot follow them in time. Lookup results still
  // use the current values.
  logic [THREADS-1:0] held_mask;
  logic [THREADS-1:0] held_epoch;

  always_ff @(posedge clk) begin
    held_mask  <= req_mask;
    held_epoch <= req_epoch;
  end

  logic [1:0][THREADS-1:0] live_read;
  logic [1:0][THREADS-1:0] live_write;
  logic [1:0]              way_live;
  logic                    hit;
  logic                    hit_way;
  logic                    victim_way;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      live_read[w]  = a4_word.way[w].read  & ~(a4_word.epoch[w] ^ held_epoch) & ~held_mask;
      live_write[w] = a4_word.way[w].write & ~(a4_word.epoch[w] ^ held_epoch) & ~held_mask;
      way_live[w]   = |(live_read[w] | live_write[w]);
    end
  end

  assign hit        = |a4_hit;
  assign hit_way    = !a4_hit[0];
  assign victim_way = !way_live[0] ? 1'b0 : !way_live[1] ? 1'b1 : a4_word.lru;

  // ==========================================================================
  // Candidate words
  // ==========================================================================

  logic                    epoch_own;
  logic      [THREADS-1:0] own_bit;
  logic                    restart;
  logic                    hit_change;
  dir_word_t               hit_word;
  dir_word_t [1:0]         miss_word;
  dir_word_t               sweep_word;

  assign epoch_own = held_epoch[a4_thread];
  assign own_bit   = THREADS'(1) << a4_thread;
  assign restart   = a4_word.epoch[hit_way][a4_thread] != epoch_own;

  // Hit: restart a stale epoch, then set the own bit and the LRU way
  always_comb begin
    hit_word       = a4_word;
    hit_word.spare = '0;
    if (restart) begin
      hit_word.way[hit_way].read  = a4_word.way[hit_way].read  & ~own_bit;
      hit_word.way[hit_way].write = a4_word.way[hit_way].write & ~own_bit;
      hit_word.epoch[hit_way]     = a4_word.epoch[hit_way] ^ own_bit;
    end
    if (a4_write) begin
      hit_word.way[hit_way].write = hit_word.way[hit_way].write | own_bit;
    end else begin
      hit_word.way[hit_way].read  = hit_word.way[hit_way].read | own_bit;
    end
    hit_change   = restart || !(a4_write ? a4_word.way[hit_way].write[a4_thread]
                                         : a4_word.way[hit_way].read[a4_thread]);
    hit_word.lru = hit_change ? !hit_way : a4_word.lru;
  end

  // Miss: the line alone in way 0 or in way 1
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      miss_word[v]              = a4_word;
      miss_word[v].spare        = '0;
      miss_word[v].way[v].valid = 1'b1;
      miss_word[v].way[v].tag   = a4_line[LINE_BITS-1:SET_BITS];
      miss_word[v].way[v].read  = a4_write ? '0 : own_bit;
      miss_word[v].way[v].write = a4_write ? own_bit : '0;
      miss_word[v].epoch[v]     = epoch_own ? own_bit : '0;
      miss_word[v].lru          = !v[0];
    end
  end

  // Sweep: clear the bits of each swept thread whose epoch is the swept one
  always_comb begin
    sweep_word       = a4_word;
    sweep_word.spare = '0;
    for (int w = 0; w < 2; w++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (sweep_clear[a4_word.epoch[w][t]][t]) begin
          sweep_word.way[w].read[t]  = 1'b0;
          sweep_word.way[w].write[t] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic      record;
  logic      change;
  dir_word_t new_word;

  assign record = a4_valid && !a4_sweep && !held_mask[a4_thread];

  always_comb begin
    if (a4_sweep) begin
      new_word = sweep_word;
      change   = sweep_word.way != a4_word.way;
    end else if (!record) begin
      new_word = a4_word;
      change   = 1'b0;
    end else if (hit) begin
      new_word = hit_word;
      change   = hit_change;
    end else begin
      new_word = miss_word[victim_way];
      change   = 1'b1;
    end
  end

  // ==========================================================================
  // Victim towards the fold
  // ==========================================================================

  // Both ways are hashed alongside the tag compare, and the victim choice
  // only selects a result. The fold in A5 then starts from registered hashes
  // rather than from a line.
  logic [1:0][7:0] way_hash0;
  logic [1:0][7:0] way_hash1;

  for (genvar w = 0; w < 2; w++) begin : g_way_hash
    signature_hash u_hash (
      .line  ({a4_word.way[w].tag, a4_line[SET_BITS-1:0]}),
      .hash0 (way_hash0[w]),
      .hash1 (way_hash1[w])
    );
  end

  assign victim_load  = record && !hit && way_live[victim_way];
  assign victim_hash0 = way_hash0[victim_way];
  assign victim_hash1 = way_hash1[victim_way];
  assign victim_read  = live_read[victim_way];
  assign victim_write = live_write[victim_way];

  // ==========================================================================
  // A5 register
  // ==========================================================================

  logic a5_clk;

  clock_gate u_a5_gate (
    .clk         (clk),
    .enable      (a4_valid),
    .test_enable (scan_en),
    .gated_clk   (a5_clk)
  );

  // A word that does not change is still the newest for its set. The A5
  // register therefore always carries the word that a later lookup needs.
  always_ff @(posedge a5_clk) begin
    a5_set  <= a4_line[SET_BITS-1:0];
    a5_word <= new_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a5_valid <= 1'b0;
      a5_write <= 1'b0;
    end else begin
      a5_valid <= a4_valid;
      a5_write <= a4_valid && change;
    end
  end

endmodule
