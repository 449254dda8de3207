// ============================================================================
// mbist_engine.sv  March C- test of both directory SRAMs
// ============================================================================

module mbist_engine
  import tcu_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_start,

  // Both SRAMs receive the same operation every cycle
  output logic                 active,
  output logic                 sram_enable,
  output logic                 sram_write,
  output logic [SET_BITS-1:0]  sram_address,
  output logic [WORD_BITS-1:0] sram_data,
  input  logic [WORD_BITS-1:0] sram_p_data,
  input  logic [WORD_BITS-1:0] sram_a_data,

  output logic                 finished,
  output logic                 busy,
  output logic                 mbist_done,
  output logic [1:0]           mbist_fail,
  output logic [8:0]           mbist_fail_addr
);

  // March C- elements in order: up w0, up (r0, w1), up (r1, w0),
  // down (r0, w1), down (r1, w0), up r0. Background 0 is 5555...5555 and
  // background 1 its complement, which keeps neighbouring bits of a word at
  // opposite values.
  localparam logic [WORD_BITS-1:0] BACKGROUND = {(WORD_BITS / 2){2'b01}};
  localparam logic [2:0]           LAST_ELEMENT = 3'd5;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0]          element;
  logic [SET_BITS-1:0] address;
  logic                phase;
  logic                two_ops;
  logic                descending;
  logic                next_descending;
  logic                last_address;
  logic                read_op;

  assign two_ops         = element != 3'd0 && element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_address    = descending ? address == '0 : address == '1;
  assign read_op         = element == LAST_ELEMENT || (two_ops && !phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      element <= '0;
      address <= '0;
      phase   <= 1'b0;
    end else if (mbist_start) begin
      active  <= 1'b1;
      element <= '0;
      address <= '0;
      phase   <= 1'b0;
    end else if (active) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else begin
          active  <= element != LAST_ELEMENT;
          element <= element + 3'd1;
          address <= next_descending ? '1 : '0;
        end
      end
    end
  end

  assign sram_enable  = active;
  assign sram_write   = active && !read_op;
  assign sram_address = address;
  assign sram_data    = element[0] ? ~BACKGROUND : BACKGROUND;

  // ==========================================================================
  // Read check, one cycle after the read
  // ==========================================================================

  logic                 check_valid;
  logic [SET_BITS-1:0]  check_address;
  logic [WORD_BITS-1:0] check_expect;
  logic                 check_last;
  logic [1:0]           mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= active && read_op;
      check_last  <= active && element == LAST_ELEMENT && last_address;
    end
  end

  always_ff @(posedge clk) begin
    check_address <= address;
    check_expect  <= element[0] ? BACKGROUND : ~BACKGROUND;
  end

  assign mismatch[0] = check_valid && sram_p_data != check_expect;
  assign mismatch[1] = check_valid && sram_a_data != check_expect;

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      finished        <= 1'b0;
      mbist_done      <= 1'b0;
      mbist_fail      <= '0;
      mbist_fail_addr <= '0;
    end else begin
      finished <= check_last;
      if (check_last) begin
        mbist_done <= 1'b1;
      end
      if (mbist_fail == '0 && mismatch != '0) begin
        mbist_fail_addr <= {!mismatch[0], check_address};
      end
      mbist_fail <= mbist_fail | mismatch;
    end
  end

  assign busy = active || check_valid || finished;

endmodule
