// ============================================================================
// apb_bridge.sv  APB4 slave with toggle crossing into the clk domain
// ============================================================================

module apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Register side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_apb_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic        transfer_active;
  logic        drained;
  logic        launch;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        response_error;
  logic [31:0] response_rdata;

  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  assign drained = request_toggle == acknowledge_sync;

  // A transfer is launched in its setup phase, or later if the previous
  // request has not drained or the APB side has just left reset.
  assign launch = pclk_rst_n && pclk_core_rst_n && psel && !transfer_active && !pready && drained;

  // Request toggle
  // The toggle keeps its value through a reset of either side alone, so
  // neither side can see a request that was never made. It is cleared only
  // while both sides are in reset, and the clk side then absorbs the change
  // as long as either reset is still low.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n && !pclk_core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // Held request
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_write <= pwrite;
      held_addr  <= paddr;
      held_wdata <= pwdata;
      held_strb  <= pstrb;
    end
  end

  // Transfer state and response
  // A transfer that meets a clk-domain reset, before or after its launch,
  // ends at once with pslverr.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      transfer_active <= 1'b0;
      pready          <= 1'b0;
      pslverr         <= 1'b0;
    end else if (pready) begin
      if (penable) begin
        pready  <= 1'b0;
        pslverr <= 1'b0;
      end
    end else if (psel && !pclk_core_rst_n) begin
      transfer_active <= 1'b0;
      pready          <= 1'b1;
      pslverr         <= 1'b1;
    end else if (transfer_active && drained) begin
      transfer_active <= 1'b0;
      pready          <= 1'b1;
      pslverr         <= response_error;
    end else if (launch) begin
      transfer_active <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_rst_n && pclk_core_rst_n && !pready && transfer_active && drained) begin
      prdata <= response_rdata;
    end
  end

  // ==========================================================================
  // Register side (clk)
  // ==========================================================================

  logic request_sync;
  logic absorb;
  logic waiting;
  logic new_request;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // While either side is in reset, the acknowledge follows the request
  // toggle, so a request cut off by the reset is dropped and none is
  // replayed after it.
  assign absorb      = !rst_n || !clk_apb_rst_n;
  assign new_request = !absorb && !waiting && request_sync != acknowledge_toggle;

  // Acknowledge toggle
  always_ff @(posedge clk) begin
    if (!rst_n && !clk_apb_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (absorb) begin
      acknowledge_toggle <= request_sync;
    end else if (waiting && rsp_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Request to the register file
  always_ff @(posedge clk) begin
    if (absorb) begin
      req_valid <= 1'b0;
      waiting   <= 1'b0;
    end else begin
      req_valid <= new_request;
      if (new_request) begin
        waiting <= 1'b1;
      end else if (rsp_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      req_write <= held_write;
      req_addr  <= held_addr;
      req_wdata <= held_wdata;
      req_strb  <= held_strb;
    end
  end

  // Held response
  always_ff @(posedge clk) begin
    if (!absorb && waiting && rsp_valid) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
