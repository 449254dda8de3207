// ============================================================================
// tcu_slice_pkg.sv  Slice directory word layout and sizes
// ============================================================================

package tcu_slice_pkg;

  localparam int THREADS   = 8;
  localparam int LINE_BITS = 43;
  localparam int SET_BITS  = 8;
  localparam int TAG_BITS  = 35;
  localparam int WORD_BITS = 128;
  localparam int WB_ENTRIES = 8;

  // Directory way, bits 51:0 of its half of the word
  typedef struct packed {
    logic                valid;
    logic [TAG_BITS-1:0] tag;
    logic [THREADS-1:0]  read;
    logic [THREADS-1:0]  write;
  } way_t;

  // Directory word, one set
  typedef struct packed {
    logic [6:0]              spare;
    logic [1:0][THREADS-1:0] epoch;
    logic                    lru;
    way_t [1:0]              way;
  } dir_word_t;

endpackage
