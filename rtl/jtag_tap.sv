// ============================================================================
// jtag_tap.sv  IEEE 1149.1 TAP controller with MBIST instructions
// ============================================================================

module jtag_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // MBIST
  output logic         start_request,
  input  logic [103:0] status_capture
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // The manufacturer field of IDCODE_VALUE is a placeholder until chip
  // integration assigns the real one.
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0A1B_7001;

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // trst_n resets the controller directly, without a synchronizer, so the
  // state follows TMS from the first rising tck edge after trst_n rises.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. Its length follows the
  // instruction: 104 bits for MBIST_STATUS, 32 for IDCODE and one for
  // BYPASS, MBIST_START and every unused code.
  logic         select_idcode;
  logic         select_status;
  logic         select_start;
  logic         select_single;
  logic [103:0] dr_shift;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_MBIST_STATUS;
  assign select_start  = instruction == IR_MBIST_START;
  assign select_single = !select_idcode && !select_status;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 104'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_status) begin
        dr_shift <= status_capture;
      end else if (select_idcode) begin
        dr_shift <= {72'd0, IDCODE_VALUE};
      end else begin
        dr_shift <= 104'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift[103:32] <= {tdi, dr_shift[103:33]};
      dr_shift[31]     <= select_status ? dr_shift[32] : tdi;
      dr_shift[30:1]   <= dr_shift[31:2];
      dr_shift[0]      <= select_single ? tdi : dr_shift[1];
    end
  end

  // MBIST start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= state == UPDATE_DR && select_start && dr_shift[0];
    end
  end

  // ==========================================================================
  // Output (falling edge)
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) && dr_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
