// ============================================================================
// slice_control.sv  Slice root clock enables, port enable and idle check
// ============================================================================

module slice_control (
  input  logic       clk,
  input  logic       rst_n,

  // Slice status
  input  logic [7:0] rsp_drained,
  input  logic [7:0] rsp_init_done,

  // Requests and threads
  input  logic       all_idle,
  input  logic [7:0] access_next,
  input  logic [7:0] access_sending,
  input  logic       access_empty,

  // MBIST
  input  logic       mbist_pending,
  input  logic       mbist_running,

  // Control
  output logic [7:0] req_clk_en,
  output logic       ports_enabled,
  output logic       idle_ok
);

  logic [7:0] access_sent;

  // Root clock enables
  // rsp_drained is a register, so it may show an access only in the second
  // cycle after the send. The send and the cycle after it keep the clock open
  // here. Probes reach the slices only while a thread is active, so the
  // thread term covers them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_clk_en  <= 8'hFF;
      access_sent <= 8'd0;
    end else begin
      req_clk_en  <= {8{!all_idle || mbist_pending || mbist_running}}
                   | ~rsp_drained
                   | ~rsp_init_done
                   | access_next
                   | access_sending
                   | access_sent;
      access_sent <= access_sending;
    end
  end

  // Port enable
  assign ports_enabled = &rsp_init_done && !mbist_pending && !mbist_running;

  // MBIST idle check
  // Accesses of idle threads may still travel to a slice whose drained flag
  // has not yet fallen, so the port registers and the last sends count too.
  assign idle_ok = all_idle
                && &rsp_drained
                && &rsp_init_done
                && access_empty
                && ~|access_sent;

endmodule
