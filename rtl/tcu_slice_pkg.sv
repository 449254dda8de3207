// ============================================================================
// tcu_slice_pkg.sv  Slice directory word layout and sizes
// ============================================================================

package tcu_slice_pkg;

  localparam int THREADS    = 8;
  localparam int LINE_BITS  = 43;
  localparam int SET_BITS   = 8;
  localparam int TAG_BITS   = 35;
  localparam int WORD_BITS  = 128;
  localparam int WB_ENTRIES = 8;

  // Directory way, 52 bits
  typedef struct packed {
    logic                valid;
    logic [TAG_BITS-1:0] tag;
    logic [THREADS-1:0]  read;
    logic [THREADS-1:0]  write;
  } way_t;

  // Signature bank index of an H3 hash: hash * bank_bits / 256, which
  // spreads the 256 hash values evenly over a bank that is not a power of two.
  function automatic logic [6:0] bank_index(logic [7:0] hash, logic [7:0] bank_bits);
    return 7'((16'(hash) * 16'(bank_bits)) >> 8);
  endfunction

  // Directory word, one set
  typedef struct packed {
    logic [6:0]              spare;
    logic [1:0][THREADS-1:0] epoch;
    logic                    lru;
    way_t [1:0]              way;
  } dir_word_t;

endpackage
