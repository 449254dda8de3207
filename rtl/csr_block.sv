// ============================================================================
// csr_block.sv  Control and status registers with event counters
// ============================================================================

module csr_block (
  input  logic        clk,
  input  logic        rst_n,

  // Bus side
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  // Only the low byte holds writable fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // Status
  input  logic [15:0] thread_state,
  input  logic [7:0]  thread_promoted,
  input  logic [31:0] mbist_status,
  input  logic [71:0] mbist_fail_addr,

  // Events
  input  logic        event_commit,
  input  logic [7:0]  event_abort,
  input  logic        event_probe,
  input  logic        event_probe_conflict,
  input  logic        event_protocol_error,

  // Control
  output logic [3:0]  promote_threshold,
  output logic        mbist_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID                   = 12'h000;
  localparam logic [11:0] ADDR_CONTROL              = 12'h004;
  localparam logic [11:0] ADDR_THREAD_STATE         = 12'h008;
  localparam logic [11:0] ADDR_PROMOTED             = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_CONTROL        = 12'h010;
  localparam logic [11:0] ADDR_MBIST_STATUS         = 12'h014;
  localparam logic [6:0]  PAGE_MBIST_FAIL_ADDR      = 7'h01;
  localparam logic [11:0] ADDR_COMMIT_COUNT         = 12'h040;
  localparam logic [11:0] ADDR_ABORT_COUNT          = 12'h044;
  localparam logic [11:0] ADDR_PROBE_COUNT          = 12'h048;
  localparam logic [11:0] ADDR_PROBE_CONFLICT_COUNT = 12'h04C;
  localparam logic [11:0] ADDR_PROTOCOL_ERROR_COUNT = 12'h050;

  localparam logic [31:0] ID_VALUE                  = 32'h4154_4355;
  localparam logic [3:0]  THRESHOLD_RESET           = 4'd4;

  logic [31:0] commit_count;
  logic [31:0] abort_count;
  logic [31:0] probe_count;
  logic [31:0] probe_conflict_count;
  logic [31:0] protocol_error_count;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [31:0] read_data;
  logic        mapped;
  logic        read_only;
  logic        write;
  logic [8:0]  fail_addr_word [8];

  assign write = req_valid && req_write;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fail_addr_word[s] = mbist_fail_addr[9*s +: 9];
    end
  end

  always_comb begin
    read_data = 32'd0;
    mapped    = 1'b1;
    read_only = 1'b0;
    case (req_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
        read_only = 1'b1;
      end
      ADDR_CONTROL: begin
        read_data = {28'd0, promote_threshold};
      end
      ADDR_THREAD_STATE: begin
        read_data = {16'd0, thread_state};
        read_only = 1'b1;
      end
      ADDR_PROMOTED: begin
        read_data = {24'd0, thread_promoted};
        read_only = 1'b1;
      end
      ADDR_MBIST_CONTROL: begin
        read_data = 32'd0;
      end
      ADDR_MBIST_STATUS: begin
        read_data = mbist_status;
        read_only = 1'b1;
      end
      ADDR_COMMIT_COUNT: begin
        read_data = commit_count;
      end
      ADDR_ABORT_COUNT: begin
        read_data = abort_count;
      end
      ADDR_PROBE_COUNT: begin
        read_data = probe_count;
      end
      ADDR_PROBE_CONFLICT_COUNT: begin
        read_data = probe_conflict_count;
      end
      ADDR_PROTOCOL_ERROR_COUNT: begin
        read_data = protocol_error_count;
      end
      default: begin
        if (req_addr[11:5] == PAGE_MBIST_FAIL_ADDR && req_addr[1:0] == 2'b00) begin
          read_data = {23'd0, fail_addr_word[req_addr[4:2]]};
          read_only = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
      rsp_error <= req_valid && (!mapped || (req_write && read_only));
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      rsp_rdata <= (req_write || !mapped) ? 32'd0 : read_data;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // Promotion threshold
  // A written zero is stored as one, since a thread cannot be promoted
  // before its first abort.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_threshold <= THRESHOLD_RESET;
    end else if (write && req_addr == ADDR_CONTROL && req_strb[0]) begin
      promote_threshold <= (req_wdata[3:0] == 4'd0) ? 4'd1 : req_wdata[3:0];
    end
  end

  // MBIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= write && req_addr == ADDR_MBIST_CONTROL && req_strb[0] && req_wdata[0];
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Event registers
  logic       commit_event;
  logic [3:0] abort_events;
  logic       probe_event;
  logic       probe_conflict_event;
  logic       protocol_error_event;
  logic [3:0] abort_sum;

  always_comb begin
    abort_sum = 4'd0;
    for (int t = 0; t < 8; t++) begin
      abort_sum = abort_sum + {3'd0, event_abort[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_event         <= 1'b0;
      abort_events         <= 4'd0;
      probe_event          <= 1'b0;
      probe_conflict_event <= 1'b0;
      protocol_error_event <= 1'b0;
    end else begin
      commit_event         <= event_commit;
      abort_events         <= abort_sum;
      probe_event          <= event_probe;
      probe_conflict_event <= event_probe_conflict;
      protocol_error_event <= event_protocol_error;
    end
  end

  // Counters
  // A write of any value clears a counter. Events already registered are
  // still added, so none is lost around the write.
  logic clear_commit;
  logic clear_abort;
  logic clear_probe;
  logic clear_probe_conflict;
  logic clear_protocol_error;

  assign clear_commit         = write && req_addr == ADDR_COMMIT_COUNT;
  assign clear_abort          = write && req_addr == ADDR_ABORT_COUNT;
  assign clear_probe          = write && req_addr == ADDR_PROBE_COUNT;
  assign clear_probe_conflict = write && req_addr == ADDR_PROBE_CONFLICT_COUNT;
  assign clear_protocol_error = write && req_addr == ADDR_PROTOCOL_ERROR_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count         <= 32'd0;
      abort_count          <= 32'd0;
      probe_count          <= 32'd0;
      probe_conflict_count <= 32'd0;
      protocol_error_count <= 32'd0;
    end else begin
      commit_count         <= (clear_commit ? 32'd0 : commit_count) + {31'd0, commit_event};
      abort_count          <= (clear_abort ? 32'd0 : abort_count) + {28'd0, abort_events};
      probe_count          <= (clear_probe ? 32'd0 : probe_count) + {31'd0, probe_event};
      probe_conflict_count <= (clear_probe_conflict ? 32'd0 : probe_conflict_count) + {31'd0, probe_conflict_event};
      protocol_error_count <= (clear_protocol_error ? 32'd0 : protocol_error_count) + {31'd0, protocol_error_event};
    end
  end

endmodule
