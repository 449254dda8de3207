// ============================================================================
// reset_x_tb.v  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg trst_n = 1'b0;
  integer errors = 0;

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;
  always #10.0 tck = ~tck;

  wire        probe_ready;
  wire        probe_resp_valid;
  wire        probe_resp_conflict;
  wire        access0_ready;
  wire        access1_ready;
  wire        txn_ready;
  wire [7:0]  txn_busy;
  wire [7:0]  txn_promoted;
  wire [7:0]  abort_vector;
  wire [15:0] abort_cause;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        tdo;
  wire        tdo_en;
  wire [67:0] scan_out;

  // Every request input idle, as a core holds them while the unit resets
  tcu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .probe_valid         (1'b0),
    .probe_ready         (probe_ready),
    .probe_addr          (46'd0),
    .probe_inv           (1'b0),
    .probe_ts            (32'd0),
    .probe_resp_valid    (probe_resp_valid),
    .probe_resp_conflict (probe_resp_conflict),
    .access0_valid       (1'b0),
    .access0_ready       (access0_ready),
    .access0_addr        (46'd0),
    .access0_thread      (3'd0),
    .access0_write       (1'b0),
    .access1_valid       (1'b0),
    .access1_ready       (access1_ready),
    .access1_addr        (46'd0),
    .access1_thread      (3'd0),
    .access1_write       (1'b0),
    .txn_valid           (1'b0),
    .txn_ready           (txn_ready),
    .txn_thread          (3'd0),
    .txn_commit          (1'b0),
    .txn_ts              (32'd0),
    .txn_busy            (txn_busy),
    .txn_promoted        (txn_promoted),
    .abort_vector        (abort_vector),
    .abort_cause         (abort_cause),
    .pclk                (pclk),
    .presetn             (presetn),
    .psel                (1'b0),
    .penable             (1'b0),
    .pwrite              (1'b0),
    .paddr               (12'd0),
    .pwdata              (32'd0),
    .pstrb               (4'd0),
    .pprot               (3'd0),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (1'b1),
    .tdi                 (1'b0),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (68'd0),
    .scan_out            (scan_out)
  );

  wire [44:0] control = {probe_ready, probe_resp_valid, probe_resp_conflict, access0_ready,
                         access1_ready, txn_ready, txn_busy, txn_promoted, abort_vector,
                         abort_cause, pready, pslverr, tdo_en};

  wire [41:0] core_control = control[44:3];

  task check(input [8*32-1:0] when);
    begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0s: control outputs %b", when, control);
      end
    end
  endtask

  task check_core(input [8*32-1:0] when);
    begin
      if (^core_control === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0s: clk-domain control outputs %b", when, core_control);
      end
    end
  endtask

  initial begin
    // Resets asserted with the clocks running, then released one by one
    repeat (2) @(posedge clk);
    #0.1;
    check_core("at the second edge of rst_n");
    repeat (8) @(posedge pclk);
    check("during the resets");
    trst_n = 1'b1;
    @(posedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check("after the releases");
    repeat (400) @(posedge clk);
    check("after initialization");

    // Each reset alone again
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    check("in a lone rst_n");
    rst_n = 1'b1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    check("in a lone presetn");
    presetn = 1'b1;
    trst_n = 1'b0;
    @(posedge tck);
    check("in a lone trst_n");
    trst_n = 1'b1;
    repeat (400) @(posedge clk);
    check("after the lone resets");

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
