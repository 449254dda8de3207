// ============================================================================
// mbist_crossing.sv  MBIST start and status crossing between tck and clk
// ============================================================================

module mbist_crossing (
  // TAP side
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tck_core_rst_n,
  input  logic         start_request,
  output logic [103:0] tap_status,

  // Core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_tap_rst_n,
  output logic         start_tap,
  input  logic [31:0]  mbist_status,
  input  logic [71:0]  mbist_fail_addr
);

  // Status bit positions
  localparam int REFUSED     = 31;
  localparam int RUNNING     = 30;
  localparam int DONE        = 29;
  localparam int INTERRUPTED = 28;

  logic         start_toggle;
  logic         status_toggle;
  logic         status_seen;
  logic [104:0] status_hold;

  // ==========================================================================
  // Start request (tck to clk)
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle <= 1'b0;
    end else if (start_request && tck_core_rst_n) begin
      start_toggle <= !start_toggle;
    end
  end

  logic start_sync;
  logic start_seen;
  logic start_echo;
  logic absorb;

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_sync)
  );

  // start_seen follows the synchronizer without a reset, so rst_n alone
  // leaves no edge behind it. trst_n clears the toggle, and the edge that
  // this makes is dropped while the synchronized trst_n is still low.
  assign absorb = !rst_n || !clk_tap_rst_n;

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
    start_echo <= start_seen;
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      start_tap <= 1'b0;
    end else begin
      start_tap <= start_sync != start_seen;
    end
  end

  // ==========================================================================
  // Status (clk to tck)
  // ==========================================================================

  logic status_acknowledge;
  logic status_free;

  sync_2ff u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_seen),
    .q   (status_acknowledge)
  );

  assign status_free = status_toggle == status_acknowledge;

  // Status snapshot
  // The snapshot is refreshed whenever the TAP side has taken the previous
  // one. The start echo travels with it one cycle behind start_seen, so the
  // status in the same snapshot already shows the outcome of that start.
  // The toggle survives a reset of either side alone and is cleared only
  // while both are in reset.
  always_ff @(posedge clk) begin
    if (!rst_n && !clk_tap_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_free) begin
      status_toggle <= !status_toggle;
    end
  end

  // The snapshot is also loaded while both sides are in reset, because the
  // TAP side can take it on the first tck edge after trst_n.
  always_ff @(posedge clk) begin
    if (status_free || (!rst_n && !clk_tap_rst_n)) begin
      status_hold <= {mbist_fail_addr, mbist_status, start_echo};
    end
  end

  logic         status_sync;
  logic [104:0] status_captured;
  logic         interrupted;
  logic         start_pending;
  logic [31:0]  captured_status;

  sync_2ff u_status_sync (
    .clk (tck),
    .d   (status_toggle),
    .q   (status_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_seen     <= 1'b0;
      status_captured <= 105'd0;
    end else if (status_sync != status_seen) begin
      status_seen     <= status_sync;
      status_captured <= status_hold;
    end
  end

  assign captured_status = status_captured[32:1];
  assign start_pending   = start_toggle != status_captured[0];

  // Interrupted run
  // rst_n while a start is on its way or MBIST runs marks the run as
  // interrupted, and so does a start sent while rst_n is low, which is
  // dropped. The mark stays until the next start from the TAP.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      interrupted <= 1'b0;
    end else if (start_request) begin
      interrupted <= !tck_core_rst_n;
    end else if (!tck_core_rst_n && (start_pending || captured_status[RUNNING])) begin
      interrupted <= 1'b1;
    end
  end

  // TAP view
  // A start still on its way reads as running, and hides the previous
  // outcome.
  always_comb begin
    tap_status              = {status_captured[104:33], captured_status};
    tap_status[REFUSED]     = captured_status[REFUSED] && !start_pending;
    tap_status[RUNNING]     = captured_status[RUNNING] || start_pending;
    tap_status[DONE]        = captured_status[DONE] && !start_pending;
    tap_status[INTERRUPTED] = interrupted;
  end

endmodule
