// ============================================================================
// tcu.sv  Albite-TCU top level, eight slices and the spine logic
// ============================================================================

module tcu #(
  parameter int SCAN_CHAINS = 68
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Probe port
  input  logic                   probe_valid,
  output logic                   probe_ready,
  input  logic [45:0]            probe_addr,
  input  logic                   probe_inv,
  input  logic [31:0]            probe_ts,
  output logic                   probe_resp_valid,
  output logic                   probe_resp_conflict,

  // Access ports
  input  logic                   access0_valid,
  output logic                   access0_ready,
  input  logic [45:0]            access0_addr,
  input  logic [2:0]             access0_thread,
  input  logic                   access0_write,
  input  logic                   access1_valid,
  output logic                   access1_ready,
  input  logic [45:0]            access1_addr,
  input  logic [2:0]             access1_thread,
  input  logic                   access1_write,

  // Begin and commit port
  input  logic                   txn_valid,
  output logic                   txn_ready,
  input  logic [2:0]             txn_thread,
  input  logic                   txn_commit,
  input  logic [31:0]            txn_ts,
  output logic [7:0]             txn_busy,
  output logic [7:0]             txn_promoted,

  // Aborts
  output logic [7:0]             abort_vector,
  output logic [15:0]            abort_cause,

  // APB4
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  // Protection attributes carry no meaning for this register file
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // TAP
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_en,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  // The top chains are spliced in by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic             clk_rst_n;
  logic             pclk_rst_n;
  logic             pclk_core_rst_n;
  logic             clk_apb_rst_n;
  logic             clk_tap_rst_n;
  logic             tck_core_rst_n;

  // Slice requests
  logic [7:0]       req_clk_en;
  logic [7:0]       req_probe_valid;
  logic [42:0]      req_probe_addr;
  logic             req_probe_inv;
  logic [7:0]       req_acc_valid;
  logic [7:0][42:0] req_acc_addr;
  logic [7:0][2:0]  req_acc_thread;
  logic [7:0]       req_acc_write;
  logic [7:0]       req_mask;
  logic [7:0]       req_epoch;
  logic [7:0]       req_sweep;

  // Slice results
  logic [7:0]       rsp_probe_valid;
  logic [7:0][7:0]  rsp_probe_hit;
  logic [7:0]       rsp_acc_valid;
  logic [7:0][2:0]  rsp_acc_thread;
  logic [7:0][7:0]  rsp_acc_hit;
  logic [7:0]       rsp_acc_credit;
  logic [7:0]       rsp_probe_hold;
  logic [7:0][7:0]  rsp_sweep_done;
  logic [7:0]       rsp_drained;
  logic [7:0]       rsp_init_done;
  logic [7:0][7:0]  slice_scan_out;

  // Slice MBIST
  logic             mbist_start;
  logic [7:0]       mbist_done;
  logic [15:0]      mbist_fail;
  logic [71:0]      mbist_fail_addr;

  // Probe path
  logic             probe_accepted;
  logic             probe_forwarded;
  logic [31:0]      requester_ts;

  // Access path
  logic             access_ready;
  logic [7:0]       access_handshake;
  logic [1:0]       access_accepted;
  logic [1:0][2:0]  access_thread;
  logic [7:0]       access_next;
  logic             access_credit_wait;
  logic             access_empty;
  logic [7:0][7:0]  access_retired;

  // Threads
  logic [7:0]       active;
  logic [7:0]       commit_candidate;
  logic [7:0]       commit_handshake;
  logic [7:0][7:0]  outranks;
  logic [7:0][31:0] thread_ts;
  logic             any_active;
  logic             all_idle;
  logic [15:0]      state_code;
  logic [7:0]       sweep_start;
  logic [7:0]       sweep_blocked;
  logic [7:0]       sweep_pending;

  // Age rule
  logic             response_valid;
  logic             response_conflict;
  logic [7:0]       probe_abort;
  logic [7:0]       local_abort;
  logic [7:0]       abort_now;

  // Control and status
  logic             ports_enabled;
  logic             idle_ok;
  logic [3:0]       promote_threshold;
  logic             event_commit;
  logic             event_protocol_error;
  logic             mbist_request;
  logic             mbist_pending;
  logic             mbist_running;
  logic [31:0]      mbist_status;
  logic             start_tap;
  logic             tap_start_request;
  logic [103:0]     tap_status;

  // APB to registers
  logic             csr_req_valid;
  logic             csr_req_write;
  logic [11:0]      csr_req_addr;
  logic [31:0]      csr_req_wdata;
  logic [3:0]       csr_req_strb;
  logic             csr_rsp_valid;
  logic [31:0]      csr_rsp_rdata;
  logic             csr_rsp_error;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is synchronized into its own domain and into the far side of
  // every crossing that it touches, so that both ends of a toggle pair clear
  // together.
  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  reset_sync u_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_n)
  );

  reset_sync u_reset_pclk_core (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (pclk_core_rst_n)
  );

  reset_sync u_reset_clk_apb (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (clk_apb_rst_n)
  );

  reset_sync u_reset_clk_tap (
    .clk       (clk),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_tap_rst_n)
  );

  reset_sync u_reset_tck_core (
    .clk       (tck),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (tck_core_rst_n)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : g_slice
    tcu_slice u_slice (
      .clk             (clk),
      .rst_n           (clk_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[8*s +: 8]),
      .scan_out        (slice_scan_out[s]),
      .req_clk_en      (req_clk_en[s]),
      .req_probe_valid (req_probe_valid[s]),
      .req_probe_addr  (req_probe_addr),
      .req_probe_inv   (req_probe_inv),
      .req_acc_valid   (req_acc_valid[s]),
      .req_acc_addr    (req_acc_addr[s]),
      .req_acc_thread  (req_acc_thread[s]),
      .req_acc_write   (req_acc_write[s]),
      .req_mask        (req_mask),
      .req_epoch       (req_epoch),
      .req_sweep       (req_sweep),
      .rsp_probe_valid (rsp_probe_valid[s]),
      .rsp_probe_hit   (rsp_probe_hit[s]),
      .rsp_acc_valid   (rsp_acc_valid[s]),
      .rsp_acc_thread  (rsp_acc_thread[s]),
      .rsp_acc_hit     (rsp_acc_hit[s]),
      .rsp_acc_credit  (rsp_acc_credit[s]),
      .rsp_probe_hold  (rsp_probe_hold[s]),
      .rsp_sweep_done  (rsp_sweep_done[s]),
      .rsp_drained     (rsp_drained[s]),
      .rsp_init_done   (rsp_init_done[s]),
      .mbist_start     (mbist_start),
      .mbist_done      (mbist_done[s]),
      .mbist_fail      (mbist_fail[2*s +: 2]),
      .mbist_fail_addr (mbist_fail_addr[9*s +: 9])
    );
  end

  // Scan exit flops
  // Each slice chain ends in a lockup latch inside the slice. A rising-edge
  // flop here drives the unit pin, so that the shift output budget holds.
  always_ff @(posedge clk) begin
    scan_out[63:0] <= slice_scan_out;
  end

  assign scan_out[SCAN_CHAINS-1:64] = '0;

  // ==========================================================================
  // Probe and access ingress
  // ==========================================================================

  probe_ingress u_probe_ingress (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready),
    .probe_addr      (probe_addr),
    .probe_inv       (probe_inv),
    .probe_ts        (probe_ts),
    .any_active      (any_active),
    .slice_hold      (rsp_probe_hold),
    .access_wait     (access_credit_wait),
    .accepted        (probe_accepted),
    .forwarded       (probe_forwarded),
    .requester_ts    (requester_ts),
    .req_probe_valid (req_probe_valid),
    .req_probe_addr  (req_probe_addr),
    .req_probe_inv   (req_probe_inv)
  );

  access_ingress u_access_ingress (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .port_valid       ({access1_valid, access0_valid}),
    .port_ready       (access_ready),
    .port_addr        ({access1_addr, access0_addr}),
    .port_thread      ({access1_thread, access0_thread}),
    .port_write       ({access1_write, access0_write}),
    .ports_enabled    (ports_enabled),
    .slice_credit     (rsp_acc_credit),
    .req_acc_valid    (req_acc_valid),
    .req_acc_addr     (req_acc_addr),
    .req_acc_thread   (req_acc_thread),
    .req_acc_write    (req_acc_write),
    .thread_handshake (access_handshake),
    .accepted         (access_accepted),
    .accepted_thread  (access_thread),
    .slice_next       (access_next),
    .credit_wait      (access_credit_wait),
    .empty            (access_empty)
  );

  assign access0_ready = access_ready;
  assign access1_ready = access_ready;

  // ==========================================================================
  // Threads, conflicts and sweeps
  // ==========================================================================

  thread_state u_thread_state (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .txn_valid            (txn_valid),
    .txn_ready            (txn_ready),
    .txn_thread           (txn_thread),
    .txn_commit           (txn_commit),
    .txn_ts               (txn_ts),
    .txn_busy             (txn_busy),
    .txn_promoted         (txn_promoted),
    .ports_enabled        (ports_enabled),
    .promote_threshold    (promote_threshold),
    .access_handshake     (access_handshake),
    .access_accepted      (access_accepted),
    .access_thread        (access_thread),
    .access_retired       (access_retired),
    .abort_now            (abort_now),
    .sweep_blocked        (sweep_blocked),
    .sweep_pending        (sweep_pending),
    .sweep_start          (sweep_start),
    .active               (active),
    .commit_candidate     (commit_candidate),
    .commit_handshake     (commit_handshake),
    .outranks             (outranks),
    .thread_ts            (thread_ts),
    .req_mask             (req_mask),
    .req_epoch            (req_epoch),
    .any_active           (any_active),
    .all_idle             (all_idle),
    .state_code           (state_code),
    .event_commit         (event_commit),
    .event_protocol_error (event_protocol_error)
  );

  conflict_resolver u_conflict_resolver (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .probe_accepted    (probe_accepted),
    .probe_forwarded   (probe_forwarded),
    .requester_ts      (requester_ts),
    .rsp_probe_valid   (rsp_probe_valid),
    .rsp_probe_hit     (rsp_probe_hit),
    .rsp_acc_valid     (rsp_acc_valid),
    .rsp_acc_thread    (rsp_acc_thread),
    .rsp_acc_hit       (rsp_acc_hit),
    .active            (active),
    .commit_candidate  (commit_candidate),
    .outranks          (outranks),
    .thread_ts         (thread_ts),
    .response_valid    (response_valid),
    .response_conflict (response_conflict),
    .probe_abort       (probe_abort),
    .local_abort       (local_abort),
    .access_retired    (access_retired)
  );

  abort_control u_abort_control (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .response_valid      (response_valid),
    .response_conflict   (response_conflict),
    .probe_abort         (probe_abort),
    .local_abort         (local_abort),
    .active              (active),
    .commit_handshake    (commit_handshake),
    .abort_now           (abort_now),
    .abort_vector        (abort_vector),
    .abort_cause         (abort_cause),
    .probe_resp_valid    (probe_resp_valid),
    .probe_resp_conflict (probe_resp_conflict)
  );

  sweep_control u_sweep_control (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sweep_start   (sweep_start),
    .epoch         (req_epoch),
    .sweep_done    (rsp_sweep_done),
    .req_sweep     (req_sweep),
    .sweep_blocked (sweep_blocked),
    .sweep_pending (sweep_pending)
  );

  slice_control u_slice_control (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .rsp_drained    (rsp_drained),
    .rsp_init_done  (rsp_init_done),
    .all_idle       (all_idle),
    .access_next    (access_next),
    .access_sending (req_acc_valid),
    .access_empty   (access_empty),
    .mbist_pending  (mbist_pending),
    .mbist_running  (mbist_running),
    .req_clk_en     (req_clk_en),
    .ports_enabled  (ports_enabled),
    .idle_ok        (idle_ok)
  );

  // ==========================================================================
  // APB, registers, TAP and MBIST control
  // ==========================================================================

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .pclk_rst_n      (pclk_rst_n),
    .pclk_core_rst_n (pclk_core_rst_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .clk_apb_rst_n   (clk_apb_rst_n),
    .req_valid       (csr_req_valid),
    .req_write       (csr_req_write),
    .req_addr        (csr_req_addr),
    .req_wdata       (csr_req_wdata),
    .req_strb        (csr_req_strb),
    .rsp_valid       (csr_rsp_valid),
    .rsp_rdata       (csr_rsp_rdata),
    .rsp_error       (csr_rsp_error)
  );

  csr_block u_csr_block (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .req_valid            (csr_req_valid),
    .req_write            (csr_req_write),
    .req_addr             (csr_req_addr),
    .req_wdata            (csr_req_wdata),
    .req_strb             (csr_req_strb),
    .rsp_valid            (csr_rsp_valid),
    .rsp_rdata            (csr_rsp_rdata),
    .rsp_error            (csr_rsp_error),
    .thread_state         (state_code),
    .thread_promoted      (txn_promoted),
    .mbist_status         (mbist_status),
    .mbist_fail_addr      (mbist_fail_addr),
    .event_commit         (event_commit),
    .event_abort          (abort_vector),
    .event_probe          (probe_resp_valid),
    .event_probe_conflict (probe_resp_conflict),
    .event_protocol_error (event_protocol_error),
    .promote_threshold    (promote_threshold),
    .mbist_request        (mbist_request)
  );

  jtag_tap u_jtag_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .start_request  (tap_start_request),
    .status_capture (tap_status)
  );

  mbist_crossing u_mbist_crossing (
    .tck             (tck),
    .trst_n          (trst_n),
    .tck_core_rst_n  (tck_core_rst_n),
    .start_request   (tap_start_request),
    .tap_status      (tap_status),
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .clk_tap_rst_n   (clk_tap_rst_n),
    .start_tap       (start_tap),
    .mbist_status    (mbist_status),
    .mbist_fail_addr (mbist_fail_addr)
  );

  mbist_control u_mbist_control (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .start_tap       (start_tap),
    .start_csr       (mbist_request),
    .idle_ok         (idle_ok),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr),
    .mbist_start     (mbist_start),
    .mbist_running   (mbist_running),
    .mbist_pending   (mbist_pending),
    .mbist_status    (mbist_status)
  );

endmodule
