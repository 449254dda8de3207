// ============================================================================
// tcu_tb_pkg.sv  Testbench constants, step fields and SRAM fault control
// ============================================================================

package tcu_tb_pkg;

  // --------------------------------------------------------------------------
  // Step word of the expected files written by model/gen_expected.py
  // --------------------------------------------------------------------------

  localparam int STEP_BITS = 256;

  localparam int F_OP                     = 0;
  localparam int F_LAST                   = 4;
  localparam int F_FLAG                   = 5;
  localparam int F_LATE                   = 6;
  localparam int F_WAIT                   = 7;
  localparam int F_PORT                   = 8;
  localparam int F_THREAD                 = 9;
  localparam int F_ADDRESS                = 12;
  localparam int F_DATA                   = 58;
  localparam int F_MASK                   = 90;
  localparam int F_AT                     = 122;
  localparam int F_EXPECTED_VECTOR        = 138;
  localparam int F_EXPECTED_CAUSE         = 146;
  localparam int F_EXPECTED_PROMOTED      = 162;
  localparam int F_EXPECTED_BUSY          = 170;
  localparam int F_BUSY_KNOWN             = 178;
  localparam int F_ALTERNATIVE            = 186;
  localparam int F_ALTERNATIVE_VECTOR     = 187;
  localparam int F_ALTERNATIVE_CAUSE      = 195;
  localparam int F_EXPECTED_CONFLICT      = 211;
  localparam int F_ALTERNATIVE_CONFLICT   = 212;
  localparam int F_SETTLE                 = 213;
  localparam int F_STROBE                 = 229;
  localparam int F_EXACT                  = 233;
  localparam int F_FLOW                   = 234;

  localparam logic [3:0] OP_END        = 4'd0;
  localparam logic [3:0] OP_BEGIN      = 4'd1;
  localparam logic [3:0] OP_COMMIT     = 4'd2;
  localparam logic [3:0] OP_ACCESS     = 4'd3;
  localparam logic [3:0] OP_PROBE      = 4'd4;
  localparam logic [3:0] OP_IDLE       = 4'd5;
  localparam logic [3:0] OP_APB_WRITE  = 4'd6;
  localparam logic [3:0] OP_APB_READ   = 4'd7;
  localparam logic [3:0] OP_DRAIN      = 4'd8;
  localparam logic [3:0] OP_CORE_RESET = 4'd9;
  localparam logic [3:0] OP_MBIST      = 4'd10;
  localparam logic [3:0] OP_WAIT_READY = 4'd11;
  localparam logic [3:0] OP_FAULT      = 4'd12;
  localparam logic [3:0] OP_CYCLE      = 4'd13;
  localparam logic [3:0] OP_TXN        = 4'd14;
  localparam logic [3:0] OP_MARK       = 4'd15;

  // --------------------------------------------------------------------------
  // Cycle word of a stream: requests presented and outputs expected in one cycle
  // --------------------------------------------------------------------------

  localparam int C_PROBE_VALID     = 4;
  localparam int C_PROBE_INV       = 5;
  localparam int C_PROBE_ADDRESS   = 6;
  localparam int C_PROBE_TS        = 52;
  localparam int C_ACCESS0_VALID   = 84;
  localparam int C_ACCESS0_WRITE   = 85;
  localparam int C_ACCESS0_THREAD  = 86;
  localparam int C_ACCESS0_ADDRESS = 89;
  localparam int C_ACCESS1_VALID   = 135;
  localparam int C_ACCESS1_WRITE   = 136;
  localparam int C_ACCESS1_THREAD  = 137;
  localparam int C_ACCESS1_ADDRESS = 140;
  localparam int C_RESPONSE        = 186;
  localparam int C_CONFLICT        = 187;
  localparam int C_VECTOR          = 188;
  localparam int C_CAUSE           = 196;
  localparam int C_PROMOTED        = 212;
  localparam int C_BUSY            = 220;
  localparam int C_BUSY_KNOWN      = 228;
  localparam int C_WINDOW          = 236;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID                   = 12'h000;
  localparam logic [11:0] REG_CONTROL              = 12'h004;
  localparam logic [11:0] REG_THREAD_STATE         = 12'h008;
  localparam logic [11:0] REG_PROMOTED             = 12'h00C;
  localparam logic [11:0] REG_MBIST_CONTROL        = 12'h010;
  localparam logic [11:0] REG_MBIST_STATUS         = 12'h014;
  localparam logic [11:0] REG_MBIST_FAIL_ADDR0     = 12'h020;
  localparam logic [11:0] REG_COMMIT_COUNT         = 12'h040;
  localparam logic [11:0] REG_ABORT_COUNT          = 12'h044;
  localparam logic [11:0] REG_PROBE_COUNT          = 12'h048;
  localparam logic [11:0] REG_PROBE_CONFLICT_COUNT = 12'h04C;
  localparam logic [11:0] REG_PROTOCOL_ERROR_COUNT = 12'h050;

  localparam logic [31:0] ID_VALUE     = 32'h41544355;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A1B7001;

  localparam int STATUS_REFUSED     = 31;
  localparam int STATUS_RUNNING     = 30;
  localparam int STATUS_DONE        = 29;
  localparam int STATUS_INTERRUPTED = 28;

  // --------------------------------------------------------------------------
  // TAP instructions
  // --------------------------------------------------------------------------

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // --------------------------------------------------------------------------
  // SRAM fault injection, read by every fakeram_256x128 instance
  // --------------------------------------------------------------------------

  // Stuck-at-1 bit on reads of one word; a slice number of 8 or more disables it.
  int unsigned fault_slice   = 8;
  bit          fault_sram_a  = 1'b0;
  int unsigned fault_address = 0;
  int unsigned fault_bit     = 0;

  // Coupling fault in every SRAM: a 0 to 1 write of bit COUPLE_BIT at the aggressor
  // word clears that bit of the victim word, 64 words above it. Only descending
  // March elements find it.
  bit          couple_enable = 1'b0;
  localparam int COUPLE_BIT  = 5;

  function automatic int unsigned couple_victim(input int slice, input bit sram_a);
    return 32'h80 + 9 * slice + (sram_a ? 1 : 0);
  endfunction

endpackage
