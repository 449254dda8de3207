// ============================================================================
// dir_update.sv  New directory word, victim choice and sweep clear
// ============================================================================

module dir_update
  import tcu_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [THREADS-1:0]           req_mask,
  input  logic [THREADS-1:0]           req_epoch,

  // Op in A4 with its newest word and tag compare
  input  logic                         a4_valid,
  input  logic                         a4_sweep,
  input  logic [LINE_BITS-1:0]         a4_line,
  input  logic [2:0]                   a4_thread,
  input  logic                         a4_write,
  input  dir_word_t                    a4_word,
  input  logic [1:0]                   a4_hit,

  // Sweeps in progress, by epoch value and thread
  input  logic [1:0][THREADS-1:0]      sweep_clear,

  // Evicted way towards the victim entry
  output logic                         victim_load,
  output logic [LINE_BITS-1:0]         victim_line,
  output logic [THREADS-1:0]           victim_read,
  output logic [THREADS-1:0]           victim_write,

  // A5 register
  output logic                         a5_valid,
  output logic                         a5_write,
  output logic [SET_BITS-1:0]          a5_set,
  output dir_word_t                    a5_word
);

  // ==========================================================================
  // Live bits and victim choice
  // ==========================================================================

  logic [1:0][THREADS-1:0] live_read;
  logic [1:0][THREADS-1:0] live_write;
  logic [1:0]              way_live;
  logic                    hit;
  logic                    hit_way;
  logic                    victim_way;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      live_read[w]  = a4_word.way[w].read  & ~(a4_word.epoch[w] ^ req_epoch) & ~req_mask;
      live_write[w] = a4_word.way[w].write & ~(a4_word.epoch[w] ^ req_epoch) & ~req_mask;
      way_live[w]   = |(live_read[w] | live_write[w]);
    end
  end

  assign hit        = |a4_hit;
  assign hit_way    = !a4_hit[0];
  assign victim_way = !way_live[0] ? 1'b0 : !way_live[1] ? 1'b1 : a4_word.lru;

  // ==========================================================================
  // New word
  // ==========================================================================

  logic               record;
  logic               epoch_own;
  logic [THREADS-1:0] own_bit;
  dir_word_t          new_word;
  logic               change;

  assign record    = a4_valid && !a4_sweep && !req_mask[a4_thread];
  assign epoch_own = req_epoch[a4_thread];
  assign own_bit   = THREADS'(1) << a4_thread;

  always_comb begin
    new_word       = a4_word;
    new_word.spare = '0;
    change         = 1'b0;

    if (a4_sweep) begin
      // Sweep: clear the bits of each swept thread whose epoch is the swept one
      for (int w = 0; w < 2; w++) begin
        for (int t = 0; t < THREADS; t++) begin
          if (sweep_clear[a4_word.epoch[w][t]][t]) begin
            new_word.way[w].read[t]  = 1'b0;
            new_word.way[w].write[t] = 1'b0;
          end
        end
      end
      change = new_word.way != a4_word.way;
    end else if (hit) begin
      // Hit: restart a stale epoch, then set the own bit
      if (a4_word.epoch[hit_way][a4_thread] != epoch_own) begin
        new_word.way[hit_way].read  = a4_word.way[hit_way].read  & ~own_bit;
        new_word.way[hit_way].write = a4_word.way[hit_way].write & ~own_bit;
        new_word.epoch[hit_way]     = a4_word.epoch[hit_way] ^ own_bit;
        change                      = 1'b1;
      end
      if (a4_write) begin
        change                      = change || !a4_word.way[hit_way].write[a4_thread];
        new_word.way[hit_way].write = new_word.way[hit_way].write | own_bit;
      end else begin
        change                      = change || !a4_word.way[hit_way].read[a4_thread];
        new_word.way[hit_way].read  = new_word.way[hit_way].read | own_bit;
      end
      new_word.lru = !hit_way;
      change       = change && record;
    end else begin
      // Miss: allocate the victim way to this line alone
      new_word.way[victim_way].valid = 1'b1;
      new_word.way[victim_way].tag   = a4_line[LINE_BITS-1:SET_BITS];
      new_word.way[victim_way].read  = a4_write ? '0 : own_bit;
      new_word.way[victim_way].write = a4_write ? own_bit : '0;
      new_word.epoch[victim_way]     = epoch_own ? own_bit : '0;
      new_word.lru                   = !victim_way;
      change                         = record;
    end
  end

  // ==========================================================================
  // Victim towards the fold
  // ==========================================================================

  assign victim_load  = record && !hit && way_live[victim_way];
  assign victim_line  = {a4_word.way[victim_way].tag, a4_line[SET_BITS-1:0]};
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

  // A word that does not change is still the newest for its set, so the A5
  // register always carries the word that a later lookup should see
  always_ff @(posedge a5_clk) begin
    a5_set  <= a4_line[SET_BITS-1:0];
    a5_word <= change ? new_word : a4_word;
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
