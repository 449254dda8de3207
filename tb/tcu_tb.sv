// ============================================================================
// tcu_tb.sv  Self-checking top-level testbench of the conflict unit
// ============================================================================

`timescale 1ns/1ps

module tcu_tb;

  import tcu_tb_pkg::*;

  localparam int THREADS       = 8;
  localparam int SCAN_CHAINS   = 68;
  localparam int STEP_LIMIT    = 16384;
  localparam int PROBE_LATENCY = 6;
  localparam int PROMPT        = 2;
  localparam int ACCESS_WINDOW = 64;
  localparam int LATE_LIMIT    = 6000;
  localparam int INIT_LIMIT    = 700;
  localparam int MBIST_LIMIT   = 4000;

  // ==========================================================================
  // Clocks and run selection
  // ==========================================================================

  real   period_ns = 1.176;
  string test_name = "workload";

  logic clk       = 1'b0;
  logic pclk_free = 1'b0;
  logic tck       = 1'b0;
  logic pclk;

  // TCK may run slower than its 20 ns limit
  real tck_half_ns = 10.0;

  // In shift mode pclk runs in phase with clk
  bit shifting = 1'b0;

  assign pclk = shifting ? clk : pclk_free;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always #5.0 pclk_free = ~pclk_free;
  always #(tck_half_ns) tck = ~tck;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  // Resets start high and fall in start_up, so that a netlist's asynchronous
  // reset flops see an assertion edge. Nothing is judged before that edge.
  logic                   rst_n = 1'b1;
  logic                   probe_valid = 1'b0;
  logic                   probe_ready;
  logic [45:0]            probe_addr = '0;
  logic                   probe_inv = 1'b0;
  logic [31:0]            probe_ts = '0;
  logic                   probe_resp_valid;
  logic                   probe_resp_conflict;
  logic                   access0_valid = 1'b0;
  logic                   access0_ready;
  logic [45:0]            access0_addr = '0;
  logic [2:0]             access0_thread = '0;
  logic                   access0_write = 1'b0;
  logic                   access1_valid = 1'b0;
  logic                   access1_ready;
  logic [45:0]            access1_addr = '0;
  logic [2:0]             access1_thread = '0;
  logic                   access1_write = 1'b0;
  logic                   txn_valid = 1'b0;
  logic                   txn_ready;
  logic [2:0]             txn_thread = '0;
  logic                   txn_commit = 1'b0;
  logic [31:0]            txn_ts = '0;
  logic [7:0]             txn_busy;
  logic [7:0]             txn_promoted;
  logic [7:0]             abort_vector;
  logic [15:0]            abort_cause;
  logic                   presetn = 1'b1;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [11:0]            paddr = '0;
  logic [31:0]            pwdata = '0;
  logic [3:0]             pstrb = '0;
  logic [2:0]             pprot = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   trst_n = 1'b1;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  logic                   tdo;
  logic                   tdo_en;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tcu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .probe_valid         (probe_valid),
    .probe_ready         (probe_ready),
    .probe_addr          (probe_addr),
    .probe_inv           (probe_inv),
    .probe_ts            (probe_ts),
    .probe_resp_valid    (probe_resp_valid),
    .probe_resp_conflict (probe_resp_conflict),
    .access0_valid       (access0_valid),
    .access0_ready       (access0_ready),
    .access0_addr        (access0_addr),
    .access0_thread      (access0_thread),
    .access0_write       (access0_write),
    .access1_valid       (access1_valid),
    .access1_ready       (access1_ready),
    .access1_addr        (access1_addr),
    .access1_thread      (access1_thread),
    .access1_write       (access1_write),
    .txn_valid           (txn_valid),
    .txn_ready           (txn_ready),
    .txn_thread          (txn_thread),
    .txn_commit          (txn_commit),
    .txn_ts              (txn_ts),
    .txn_busy            (txn_busy),
    .txn_promoted        (txn_promoted),
    .abort_vector        (abort_vector),
    .abort_cause         (abort_cause),
    .pclk                (pclk),
    .presetn             (presetn),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .pstrb               (pstrb),
    .pprot               (pprot),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int unsigned errors = 0;
  int unsigned cycle  = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic bit older(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] distance;
    distance = second - first;
    return distance >= 32'd1 && distance <= 32'h7FFF_FFFF;
  endfunction

  // ==========================================================================
  // Port monitor and invariants
  // ==========================================================================

  // Handshake counts and cycles, read by the drivers half a cycle later
  int unsigned handshakes [4];
  int unsigned handshake_cycle [4];
  localparam int P_PROBE = 0;
  localparam int P_ACC0  = 1;
  localparam int P_ACC1  = 2;
  localparam int P_TXN   = 3;

  // Thread view of the monitor
  bit          in_txn [THREADS];
  int unsigned attempt [THREADS];
  int unsigned begin_cycle [THREADS];
  int unsigned end_cycle [THREADS];
  logic [31:0] stamp [THREADS];
  logic [31:0] previous_stamp [THREADS];
  int unsigned previous_end [THREADS];
  bit          promoted_expected [THREADS];
  int unsigned losses [THREADS];
  int unsigned threshold = 4;
  logic [7:0]  ended_by_abort [logic [39:0]];
  logic [7:0]  busy_before = '0;
  bit          active_before [THREADS];

  // Event counts for the counters of the register map
  int unsigned count_commit = 0;
  int unsigned count_abort = 0;
  int unsigned count_probe = 0;
  int unsigned count_probe_conflict = 0;
  int unsigned count_protocol_error = 0;

  // Records of the accesses of every attempt: {thread, line} -> fields
  typedef struct packed {
    logic [31:0] attempt;
    logic [31:0] read_order;
    logic [31:0] write_order;
    logic        read;
    logic        write;
  } record_t;

  record_t records [logic [48:0]];

  typedef struct packed {
    logic [31:0]  cycle;
    logic [45:0]  line;
    logic         inv;
    logic [31:0]  ts;
    logic [7:0]   must;
    logic [255:0] attempts;
  } probe_entry_t;

  probe_entry_t probes_in_flight [$];

  typedef struct packed {
    logic [31:0]  cycle;
    logic [2:0]   thread;
    logic [31:0]  own_attempt;
    logic [45:0]  line;
    logic [7:0]   must;
    logic [255:0] attempts;
  } access_check_t;

  access_check_t access_checks [$];

  // Results for the directed player
  bit          probe_results [$];
  logic [7:0]  group_vector = '0;
  logic [15:0] group_cause = '0;
  bit          group_double = 1'b0;
  int unsigned worst_latency = 0;

  // Handshakes and outcomes printed with +trace
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  // Bench state starts known whatever the simulator fills variables with
  initial begin
    for (int p = 0; p < 4; p++) begin
      handshakes[p] = 0;
      handshake_cycle[p] = 32'hFFFF_FFF0;
    end
    for (int t = 0; t < THREADS; t++) begin
      in_txn[t]            = 1'b0;
      attempt[t]           = 0;
      begin_cycle[t]       = 0;
      end_cycle[t]         = 0;
      stamp[t]             = '0;
      previous_stamp[t]    = '0;
      previous_end[t]      = 0;
      promoted_expected[t] = 1'b0;
      losses[t]            = 0;
    end
  end

  function automatic logic [48:0] record_key(input int thread, input logic [45:0] line);
    return {3'(thread), line};
  endfunction

  function automatic bit holds(input int thread, input logic [45:0] line, input bit need_write,
                               input logic [31:0] bound);
    record_t entry;
    logic [48:0] key;
    key = record_key(thread, line);
    if (!in_txn[thread] || !records.exists(key)) begin
      return 1'b0;
    end
    entry = records[key];
    if (entry.attempt != attempt[thread]) begin
      return 1'b0;
    end
    if (entry.write && entry.write_order < bound) begin
      return 1'b1;
    end
    return !need_write && entry.read && entry.read_order < bound;
  endfunction

  function automatic logic [255:0] attempt_vector();
    logic [255:0] vector;
    for (int t = 0; t < THREADS; t++) begin
      vector[32*t +: 32] = attempt[t];
    end
    return vector;
  endfunction

  function automatic bit ended_in_abort(input int thread, input logic [31:0] number);
    logic [39:0] key;
    key = {thread[7:0], number};
    return ended_by_abort.exists(key) && ended_by_abort[key] == 8'd1;
  endfunction

  function automatic bit alive_between(input int thread, input int unsigned first,
                                       input int unsigned last, input logic [31:0] ts);
    bit current;
    bit earlier;
    current = begin_cycle[thread] < last && (in_txn[thread] || end_cycle[thread] >= first)
              && older(stamp[thread], ts) && attempt[thread] != 0;
    earlier = previous_end[thread] >= first && older(previous_stamp[thread], ts);
    return current || earlier;
  endfunction

  task automatic clear_thread_view();
    for (int t = 0; t < THREADS; t++) begin
      in_txn[t]            = 1'b0;
      attempt[t]           = attempt[t] + 1;
      begin_cycle[t]       = cycle;
      end_cycle[t]         = cycle;
      previous_end[t]      = 0;
      promoted_expected[t] = 1'b0;
      losses[t]            = 0;
    end
    threshold = 4;
    probes_in_flight.delete();
    access_checks.delete();
    count_commit         = 0;
    count_abort          = 0;
    count_probe          = 0;
    count_probe_conflict = 0;
    count_protocol_error = 0;
  endtask

  task automatic check_reset_values();
    if (probe_ready || access0_ready || access1_ready || txn_ready) begin
      fail("a ready is high while rst_n is low");
    end
    if (probe_resp_valid || probe_resp_conflict || abort_vector != 0 || abort_cause != 0) begin
      fail("a response or abort while rst_n is low");
    end
    if (txn_busy != 0 || txn_promoted != 0) begin
      fail("txn_busy or txn_promoted not at its reset value while rst_n is low");
    end
  endtask

  // --------------------------------------------------------------------------
  // Probe responses
  // --------------------------------------------------------------------------

  task automatic monitor_probe_response();
    probe_entry_t entry;
    int unsigned  latency;

    if (probes_in_flight.size() != 0 && cycle - probes_in_flight[0].cycle > PROBE_LATENCY) begin
      fail($sformatf("no response to the probe of cycle %0d", probes_in_flight[0].cycle));
      void'(probes_in_flight.pop_front());
    end
    if (!probe_resp_valid) begin
      return;
    end
    if (probes_in_flight.size() == 0) begin
      fail("probe response without a probe");
      return;
    end

    entry   = probes_in_flight.pop_front();
    latency = cycle - entry.cycle;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency != PROBE_LATENCY) begin
      fail($sformatf("probe response after %0d cycles", latency));
    end
    probe_results.push_back(probe_resp_conflict);
    if (probe_resp_conflict) begin
      count_probe_conflict++;
    end

    // Every live holder of the line aborts, unless an older holder answers conflict
    for (int t = 0; t < THREADS; t++) begin
      if (entry.must[t] && in_txn[t] && attempt[t] == entry.attempts[32*t +: 32]
          && !probe_resp_conflict && !abort_vector[t]) begin
        fail($sformatf("probe of %h from cycle %0d missed thread %0d", entry.line, entry.cycle, t));
      end
    end

    // A conflict needs a local transaction older than the requester
    if (probe_resp_conflict) begin
      bit found;
      found = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        found |= alive_between(t, entry.cycle + 1, cycle, entry.ts);
      end
      if (!found) begin
        fail($sformatf("probe of %h answered conflict with no older local transaction", entry.line));
      end
    end

    // Threads that lose to the probe are not older than the requester
    for (int t = 0; t < THREADS; t++) begin
      if (abort_vector[t] && abort_cause[2*t +: 2] == 2'b01 && older(stamp[t], entry.ts)) begin
        fail($sformatf("thread %0d lost to a younger probe", t));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Aborts and promotion
  // --------------------------------------------------------------------------

  task automatic monitor_aborts();
    for (int t = 0; t < THREADS; t++) begin
      logic [1:0] cause;
      cause = abort_cause[2*t +: 2];
      if (!abort_vector[t]) begin
        if (cause != 2'b00) begin
          fail($sformatf("abort_cause of thread %0d is %b without an abort", t, cause));
        end
        continue;
      end

      if (cause != 2'b01 && cause != 2'b10) begin
        fail($sformatf("abort of thread %0d with cause %b", t, cause));
      end
      if (cause == 2'b01 && !(probe_resp_valid && !probe_resp_conflict)) begin
        fail($sformatf("thread %0d lost to a probe without a no-conflict response", t));
      end
      if (!in_txn[t]) begin
        fail($sformatf("abort of thread %0d outside a transaction", t));
      end else begin
        ended_by_abort[{8'(t), attempt[t]}] = 8'd1;
      end
      if (group_vector[t]) begin
        group_double = 1'b1;
      end
      group_vector[t]        = 1'b1;
      group_cause[2*t +: 2]  = cause;
      in_txn[t]              = 1'b0;
      end_cycle[t]           = cycle;
      count_abort++;
      if (losses[t] < 15) begin
        losses[t]++;
      end
      if (losses[t] >= threshold) begin
        promoted_expected[t] = 1'b1;
      end
    end

    for (int t = 0; t < THREADS; t++) begin
      // Reported once when it starts, not in every cycle
      if (in_txn[t] && cycle > begin_cycle[t] + 1 && txn_busy[t]
          && (!busy_before[t] || cycle == begin_cycle[t] + 2)) begin
        fail($sformatf("txn_busy[%0d] high while the thread is active", t));
      end
      if (txn_promoted[t] != promoted_expected[t]) begin
        fail($sformatf("txn_promoted[%0d] is %b, expected %b (%0d losses, threshold %0d)",
                       t, txn_promoted[t], promoted_expected[t], losses[t], threshold));
        promoted_expected[t] = txn_promoted[t];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  task automatic monitor_txn();
    int t;
    if (!(txn_valid && txn_ready)) begin
      return;
    end
    t = txn_thread;
    handshakes[P_TXN]++;
    handshake_cycle[P_TXN] = cycle;

    if (txn_commit) begin
      if (in_txn[t]) begin
        in_txn[t]            = 1'b0;
        end_cycle[t]         = cycle;
        ended_by_abort[{8'(t), attempt[t]}] = 8'd2;
        losses[t]            = 0;
        promoted_expected[t] = 1'b0;
        count_commit++;
      end
      return;
    end

    // A begin is judged in the cycle before its handshake
    if (active_before[t]) begin
      count_protocol_error++;
      return;
    end
    if (busy_before[t] && txn_busy[t]) begin
      fail($sformatf("begin of thread %0d taken while txn_busy was high", t));
    end
    previous_stamp[t] = stamp[t];
    previous_end[t]   = end_cycle[t];
    attempt[t]++;
    in_txn[t]         = 1'b1;
    begin_cycle[t]    = cycle;
    if (!promoted_expected[t]) begin
      stamp[t] = txn_ts;
    end
  endtask

  task automatic monitor_access(input int port, input logic [45:0] line, input int thread,
                                input bit write);
    access_check_t check;
    logic [31:0]   order;
    logic [48:0]   key;
    record_t       entry;

    handshakes[port]++;
    handshake_cycle[port] = cycle;
    if (!in_txn[thread]) begin
      return;
    end

    order             = 2 * cycle + (port == P_ACC1 ? 1 : 0);
    check.cycle       = cycle;
    check.thread      = 3'(thread);
    check.own_attempt = attempt[thread];
    check.line        = line;
    check.attempts    = attempt_vector();
    check.must        = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (t != thread) begin
        check.must[t] = holds(t, line, !write, order);
      end
    end
    if (check.must != 0) begin
      access_checks.push_back(check);
    end

    key = record_key(thread, line);
    if (records.exists(key) && records[key].attempt == attempt[thread]) begin
      entry = records[key];
    end else begin
      entry = '0;
      entry.attempt = attempt[thread];
    end
    if (write && !entry.write) begin
      entry.write       = 1'b1;
      entry.write_order = order;
    end
    if (!write && !entry.read) begin
      entry.read       = 1'b1;
      entry.read_order = order;
    end
    records[key] = entry;
  endtask

  task automatic monitor_probe_handshake();
    probe_entry_t entry;
    if (!(probe_valid && probe_ready)) begin
      return;
    end
    handshakes[P_PROBE]++;
    handshake_cycle[P_PROBE] = cycle;
    count_probe++;
    entry.cycle    = cycle;
    entry.line     = probe_addr;
    entry.inv      = probe_inv;
    entry.ts       = probe_ts;
    entry.attempts = attempt_vector();
    // A planted SRAM fault may hide a holder, and the directed step then sets the outcome
    for (int t = 0; t < THREADS; t++) begin
      entry.must[t] = holds(t, probe_addr, !probe_inv, 2 * cycle) && fault_slice >= 8;
    end
    probes_in_flight.push_back(entry);
  endtask

  // An access that meets a live holder makes one of the two lose, unless one
  // of them ends otherwise first.
  task automatic monitor_access_checks();
    while (access_checks.size() != 0 && cycle - access_checks[0].cycle >= ACCESS_WINDOW) begin
      access_check_t check;
      int            thread;
      check  = access_checks.pop_front();
      thread = check.thread;
      if (ended_in_abort(thread, check.own_attempt)) begin
        continue;
      end
      for (int t = 0; t < THREADS; t++) begin
        if (check.must[t] && attempt[t] == check.attempts[32*t +: 32] && in_txn[t]) begin
          fail($sformatf("access of thread %0d to %h in cycle %0d left holder %0d and itself alive",
                         thread, check.line, check.cycle, t));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor process
  // --------------------------------------------------------------------------

  // Outputs reach their reset values on the first clk edge after rst_n falls,
  // and are judged from the next edge on
  localparam int RESET_EDGES = 1;

  bit          reset_applied = 1'b0;
  int unsigned reset_edges   = 0;

  task automatic show_cycle();
    string text;
    text = "";
    if (probe_valid && probe_ready) begin
      text = {text, $sformatf(" probe %s %h ts %h", probe_inv ? "inv" : "share", probe_addr, probe_ts)};
    end
    if (access0_valid && access0_ready) begin
      text = {text, $sformatf(" acc0 t%0d %s %h", access0_thread, access0_write ? "w" : "r", access0_addr)};
    end
    if (access1_valid && access1_ready) begin
      text = {text, $sformatf(" acc1 t%0d %s %h", access1_thread, access1_write ? "w" : "r", access1_addr)};
    end
    if (txn_valid && txn_ready) begin
      text = {text, $sformatf(" %s t%0d", txn_commit ? "commit" : "begin", txn_thread)};
    end
    if (probe_resp_valid) begin
      text = {text, $sformatf(" response %b", probe_resp_conflict)};
    end
    if (abort_vector != 0) begin
      text = {text, $sformatf(" abort %h cause %h", abort_vector, abort_cause)};
    end
    if (txn_busy != busy_before) begin
      text = {text, $sformatf(" busy %h", txn_busy)};
    end
    if (text != "") begin
      $display("cycle %0d:%s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    if (shifting || (rst_n && !reset_applied)) begin
      clear_thread_view();
    end else if (!rst_n) begin
      if (reset_edges >= RESET_EDGES) begin
        check_reset_values();
      end
      reset_applied = 1'b1;
      reset_edges++;
      clear_thread_view();
    end else begin
      reset_edges   = 0;
      active_before = in_txn;
      if (trace) begin
        show_cycle();
      end
      monitor_probe_response();
      monitor_aborts();
      monitor_txn();
      if (access0_valid && access0_ready) begin
        monitor_access(P_ACC0, access0_addr, access0_thread, access0_write);
      end
      if (access1_valid && access1_ready) begin
        monitor_access(P_ACC1, access1_addr, access1_thread, access1_write);
      end
      monitor_probe_handshake();
      monitor_access_checks();
    end
    busy_before = txn_busy;
    cycle = cycle + 1;
  end

  // TAP output enable follows the controller state
  logic [3:0] tap_state = 4'd0;
  localparam logic [3:0] TAP_RESET      = 4'd0;
  localparam logic [3:0] TAP_IDLE       = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR  = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR   = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR   = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR   = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR   = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR  = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR  = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR   = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR   = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR   = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR   = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR  = 4'd15;

  function automatic logic [3:0] tap_next(input logic [3:0] state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo_en changes on the falling edge after the state changes
  always @(posedge tck) begin
    if (trst_n && tdo_en != (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
      fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
    end
    if (!trst_n && (tdo_en || tdo)) begin
      fail("tdo or tdo_en high while trst_n is low");
    end
  end

  // ==========================================================================
  // Clock-domain helpers
  // ==========================================================================

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(access0_ready && access1_ready && probe_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("the ports did not rise");
        return;
      end
    end
  endtask

  task automatic idle_ports();
    probe_valid   = 1'b0;
    access0_valid = 1'b0;
    access1_valid = 1'b0;
    txn_valid     = 1'b0;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    idle_ports();
    clocks(length);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = write ? strobe : 4'b0000;
    pprot   = 3'($urandom_range(0, 7));
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %h never completed", address));
        break;
      end
    end while (!pready);
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input bit want_error = 1'b0);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, strobe, unused, error);
    if (error != want_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b", data, address, error));
    end
    if (!error && address == REG_CONTROL && strobe[0]) begin
      threshold = data[3:0] == 0 ? 1 : data[3:0];
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit want_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (error != want_error) begin
      fail($sformatf("APB read of %h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_moves(input logic [7:0] modes, input int count);
    bit unused;
    for (int i = 0; i < count; i++) begin
      tap_step(modes[i], 1'b0, unused);
    end
  endtask

  // From Test-Logic-Reset or Run-Test/Idle through Shift, back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [127:0] data_in,
                           output logic [127:0] data_out);
    bit bit_out;
    data_out = '0;
    if (instruction) begin
      tap_moves(8'b00110, 5);
    end else begin
      tap_moves(8'b0010, 4);
    end
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_moves(8'b01, 2);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    tap_shift(1'b1, 4, 128'(code), out);
    captured = out[3:0];
    if (captured != 4'b0101) begin
      fail($sformatf("instruction register captured %b", captured));
    end
  endtask

  task automatic tap_data(input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_reset();
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    #2.0;
    trst_n = 1'b1;
  endtask

  task automatic tap_idcode_from_reset();
    logic [3:0]   captured;
    logic [127:0] out;
    tap_reset();
    tap_moves(8'b00110, 5);
    for (int i = 0; i < 4; i++) begin
      bit bit_out;
      tap_step(i == 3, IR_IDCODE[i], bit_out);
      captured[i] = bit_out;
    end
    tap_moves(8'b01, 2);
    if (captured != 4'b0101) begin
      fail($sformatf("instruction register captured %b after trst_n", captured));
    end
    tap_data(32, '0, out);
    if (out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h", out[31:0]));
    end
  endtask

  // IDCODE read in two halves with Pause-DR between them, after an instruction
  // scan paused the same way and a Capture-DR left without a shift
  task automatic tap_scan_with_pauses();
    logic [3:0]  captured;
    logic [31:0] value;
    bit          bit_out;

    tap_moves(8'b00110, 5);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IR_IDCODE[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        tap_moves(8'b0100, 4);
      end
    end
    tap_moves(8'b01, 2);
    if (captured != 4'b0101) begin
      fail($sformatf("a paused instruction scan captured %b", captured));
    end

    tap_moves(8'b01101, 5);
    tap_moves(8'b0010, 4);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 1'b0, bit_out);
      value[i] = bit_out;
      if (i == 15) begin
        tap_moves(8'b0100, 4);
      end
    end
    tap_moves(8'b01, 2);
    if (value != IDCODE_VALUE) begin
      fail($sformatf("IDCODE read across Pause-DR is %h", value));
    end
  endtask

  task automatic tap_status(output logic [103:0] status);
    logic [3:0]   captured;
    logic [127:0] out;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(104, '0, out);
    status = out[103:0];
  endtask

  task automatic tap_mbist_start();
    logic [3:0]   captured;
    logic [127:0] out;
    tap_instruction(IR_MBIST_START, captured);
    tap_data(1, 128'd1, out);
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  task automatic mbist_start(input bit through_apb);
    if (through_apb) begin
      apb_write(REG_MBIST_CONTROL, 32'h1);
    end else begin
      tap_mbist_start();
    end
  endtask

  // A run starts and ends, with the access ports low throughout
  task automatic mbist_wait_run();
    int waited;
    waited = 0;
    while (access0_ready) begin
      @(negedge clk);
      if (++waited > 400) begin
        fail("MBIST start did not lower the access ports");
        return;
      end
    end
    waited = 0;
    while (!access0_ready) begin
      if (access1_ready || txn_ready) begin
        fail("a port is ready while MBIST runs");
      end
      @(negedge clk);
      if (++waited > MBIST_LIMIT) begin
        fail("MBIST and initialization did not end");
        return;
      end
    end
    if (waited < 2560) begin
      fail($sformatf("MBIST and initialization took only %0d cycles", waited));
    end
  endtask

  // ==========================================================================
  // Measured window
  // ==========================================================================

  // Requests taken in the window, and slots that the bench left empty. The
  // activity dump of the power scripts reads the window too.
  int unsigned window_start    = 0;
  int unsigned window_end      = 0;
  int unsigned window_requests = 0;
  int unsigned window_empty    = 0;
  int unsigned window_probes   = 0;
  int unsigned window_held     = 0;

  always @(posedge clk) begin
    if (cycle >= window_start && cycle < window_end) begin
      window_requests += (probe_valid && probe_ready ? 1 : 0)
                         + (access0_valid && access0_ready ? 1 : 0)
                         + (access1_valid && access1_ready ? 1 : 0);
      window_empty += (probe_valid ? 0 : 1) + (access0_valid ? 0 : 1) + (access1_valid ? 0 : 1);
      window_probes += probe_valid && probe_ready ? 1 : 0;
      window_held += probe_ready ? 0 : 1;
    end
  end

  // ==========================================================================
  // Directed scenario player
  // ==========================================================================

  logic [STEP_BITS-1:0] steps [0:STEP_LIMIT-1];

  function automatic logic [3:0] step_op(input logic [STEP_BITS-1:0] step);
    return step[F_OP +: 4];
  endfunction

  function automatic int step_port(input logic [STEP_BITS-1:0] step);
    case (step[F_OP +: 4])
      OP_PROBE:  return P_PROBE;
      OP_ACCESS: return step[F_PORT] ? P_ACC1 : P_ACC0;
      default:   return P_TXN;
    endcase
  endfunction

  task automatic drive_step(input logic [STEP_BITS-1:0] step);
    case (step[F_OP +: 4])
      OP_PROBE: begin
        probe_valid = 1'b1;
        probe_addr  = step[F_ADDRESS +: 46];
        probe_inv   = step[F_FLAG];
        probe_ts    = step[F_DATA +: 32];
      end
      OP_ACCESS: begin
        if (step[F_PORT]) begin
          access1_valid  = 1'b1;
          access1_addr   = step[F_ADDRESS +: 46];
          access1_thread = step[F_THREAD +: 3];
          access1_write  = step[F_FLAG];
        end else begin
          access0_valid  = 1'b1;
          access0_addr   = step[F_ADDRESS +: 46];
          access0_thread = step[F_THREAD +: 3];
          access0_write  = step[F_FLAG];
        end
      end
      default: begin
        txn_valid  = 1'b1;
        txn_thread = step[F_THREAD +: 3];
        txn_commit = step[F_OP +: 4] == OP_COMMIT;
        txn_ts     = step[F_DATA +: 32];
      end
    endcase
  endtask

  task automatic release_port(input int port);
    case (port)
      P_PROBE: probe_valid = 1'b0;
      P_ACC0:  access0_valid = 1'b0;
      P_ACC1:  access1_valid = 1'b0;
      default: txn_valid = 1'b0;
    endcase
  endtask

  task automatic run_group(input int first, input int last);
    int          count;
    int          port_step [4];
    int unsigned port_seen [4];
    int unsigned present [STEP_LIMIT];
    int unsigned nominal [STEP_LIMIT];
    int unsigned handshake [STEP_LIMIT];
    int          anchor [STEP_LIMIT];
    bit          done [STEP_LIMIT];
    bit          presented [STEP_LIMIT];
    int unsigned start;
    int          remaining;
    int          previous_late;
    logic [STEP_BITS-1:0] closing;
    int unsigned settle;
    int unsigned probe_count;

    count         = last - first + 1;
    previous_late = -1;
    probe_count   = 0;
    for (int i = first; i <= last; i++) begin
      anchor[i]    = previous_late;
      done[i]      = 1'b0;
      presented[i] = 1'b0;
      if (steps[i][F_LATE]) begin
        previous_late = i;
      end
      if (step_op(steps[i]) == OP_PROBE) begin
        probe_count++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      port_step[p] = -1;
    end

    @(negedge clk);
    start         = cycle;
    group_vector  = '0;
    group_cause   = '0;
    group_double  = 1'b0;
    probe_results.delete();
    remaining     = count;

    while (remaining > 0) begin
      // Handshakes of the last cycle
      for (int p = 0; p < 4; p++) begin
        if (port_step[p] >= 0 && handshakes[p] != port_seen[p]) begin
          handshake[port_step[p]] = handshake_cycle[p];
          done[port_step[p]]      = 1'b1;
          port_step[p]            = -1;
          remaining--;
          release_port(p);
        end
      end

      // Presentation of the next step of each port
      for (int p = 0; p < 4; p++) begin
        if (port_step[p] >= 0) begin
          if (cycle - present[port_step[p]] > LATE_LIMIT) begin
            fail($sformatf("step %0d was never taken", port_step[p]));
            return;
          end
          continue;
        end
        for (int i = first; i <= last; i++) begin
          int          base;
          int unsigned when;
          if (done[i] || presented[i] || step_port(steps[i]) != p) begin
            continue;
          end
          if (anchor[i] >= 0 && !done[anchor[i]]) begin
            break;
          end
          base = anchor[i] < 0 ? int'(start)
                               : int'(handshake[anchor[i]]) - int'(steps[anchor[i]][F_AT +: 16]);
          nominal[i] = base + steps[i][F_AT +: 16];
          when = p == P_TXN ? nominal[i] - 1 : nominal[i];
          if (int'(cycle) >= int'(when)) begin
            if (steps[i][F_WAIT] && !txn_busy[steps[i][F_THREAD +: 3]]) begin
              fail($sformatf("step %0d: txn_busy low for a begin that must wait", i));
            end
            drive_step(steps[i]);
            present[i]   = cycle;
            presented[i] = 1'b1;
            port_step[p] = i;
            port_seen[p] = handshakes[p];
          end
          break;
        end
      end

      if (remaining > 0) begin
        @(negedge clk);
      end
    end

    // Timing of every step
    for (int i = first; i <= last; i++) begin
      int unsigned allowed;
      allowed = PROMPT + (step_port(steps[i]) == P_TXN ? 1 : 0);
      if (steps[i][F_EXACT] && handshake[i] != nominal[i]) begin
        fail($sformatf("step %0d taken in cycle %0d, not %0d", i, handshake[i], nominal[i]));
      end
      if (steps[i][F_WAIT]) begin
        if (handshake[i] - present[i] < 16) begin
          fail($sformatf("step %0d: a begin that must wait was taken at once", i));
        end
      end else if (!steps[i][F_LATE] && !steps[i][F_FLOW] && handshake[i] - present[i] > allowed) begin
        fail($sformatf("step %0d waited %0d cycles", i, handshake[i] - present[i]));
      end
    end

    // Outcome
    closing = steps[last];
    settle  = closing[F_SETTLE +: 16];
    clocks(settle);
    check_outcome(first, last, probe_count);
  endtask

  task automatic check_outcome(input int first, input int last, input int unsigned probe_count);
    logic [STEP_BITS-1:0] closing;
    bit main_ok;
    bit alternative_ok;
    int probe_index;

    closing = steps[last];
    main_ok = group_vector == closing[F_EXPECTED_VECTOR +: 8] && group_cause == closing[F_EXPECTED_CAUSE +: 16];
    alternative_ok  = closing[F_ALTERNATIVE] && group_vector == closing[F_ALTERNATIVE_VECTOR +: 8]
              && group_cause == closing[F_ALTERNATIVE_CAUSE +: 16];
    if (probe_results.size() != probe_count) begin
      fail($sformatf("steps %0d to %0d: %0d probe responses for %0d probes",
                     first, last, probe_results.size(), probe_count));
    end else begin
      probe_index = 0;
      for (int i = first; i <= last; i++) begin
        if (step_op(steps[i]) == OP_PROBE) begin
          main_ok &= probe_results[probe_index] == steps[i][F_EXPECTED_CONFLICT];
          alternative_ok  &= probe_results[probe_index] == steps[i][F_ALTERNATIVE_CONFLICT];
          probe_index++;
        end
      end
    end
    if (group_double) begin
      fail($sformatf("steps %0d to %0d: a thread aborted twice", first, last));
    end
    if (!main_ok && !alternative_ok) begin
      string responses;
      string wanted;
      responses = "";
      foreach (probe_results[i]) begin
        responses = {responses, probe_results[i] ? "1" : "0"};
      end
      wanted = "";
      for (int i = first; i <= last; i++) begin
        if (step_op(steps[i]) == OP_PROBE) begin
          wanted = {wanted, steps[i][F_EXPECTED_CONFLICT] ? "1" : "0"};
        end
      end
      fail($sformatf("steps %0d to %0d: aborts %h cause %h responses %s, expected aborts %h cause %h responses %s",
                     first, last, group_vector, group_cause, responses,
                     closing[F_EXPECTED_VECTOR +: 8], closing[F_EXPECTED_CAUSE +: 16], wanted));
    end
    check_thread_outputs(closing, $sformatf("after step %0d", last));
  endtask

  task automatic check_thread_outputs(input logic [STEP_BITS-1:0] closing, input string where);
    logic [7:0] known;
    known = closing[F_BUSY_KNOWN +: 8];
    if (txn_promoted != closing[F_EXPECTED_PROMOTED +: 8]) begin
      fail($sformatf("%s: txn_promoted %h, expected %h", where, txn_promoted,
                     closing[F_EXPECTED_PROMOTED +: 8]));
    end
    if ((txn_busy & known) != (closing[F_EXPECTED_BUSY +: 8] & known)) begin
      fail($sformatf("%s: txn_busy %h, expected %h under %h", where, txn_busy,
                     closing[F_EXPECTED_BUSY +: 8], known));
    end
  endtask

  task automatic run_solo(input int index);
    logic [STEP_BITS-1:0] step;
    logic [31:0]          data;
    step = steps[index];
    group_vector = '0;
    group_cause  = '0;
    group_double = 1'b0;
    probe_results.delete();

    case (step_op(step))
      OP_IDLE, OP_DRAIN: begin
        clocks(step[F_DATA +: 32]);
      end
      OP_APB_WRITE: begin
        apb_write(step[F_ADDRESS +: 12], step[F_DATA +: 32], step[F_STROBE +: 4]);
      end
      OP_APB_READ: begin
        apb_expect(step[F_ADDRESS +: 12], step[F_DATA +: 32], step[F_MASK +: 32]);
      end
      OP_CORE_RESET: begin
        core_reset(8);
        fork
          begin
            int waited;
            waited = 0;
            while (!access0_ready && waited <= INIT_LIMIT) begin
              @(negedge clk);
              waited++;
            end
            if (waited > INIT_LIMIT) begin
              fail("the access ports stayed low after rst_n");
            end
          end
        join_none
      end
      OP_MBIST: begin
        mbist_start(step[F_FLAG]);
        if (step[F_WAIT]) begin
          clocks(40);
        end else begin
          fork
            mbist_wait_run();
          join_none
          while (access0_ready) begin
            @(negedge clk);
          end
        end
      end
      OP_WAIT_READY: begin
        wait_ports(INIT_LIMIT);
      end
      OP_FAULT: begin
        fault_slice   = step[F_FLAG] ? 32'(step[F_ADDRESS + 8 +: 3]) : 8;
        fault_sram_a  = step[F_PORT];
        fault_address = 32'(step[F_ADDRESS +: 8]);
        fault_bit     = 32'(step[F_DATA +: 7]);
      end
      default: begin
        fail($sformatf("step %0d has no known operation", index));
      end
    endcase

    if (group_vector != 0) begin
      fail($sformatf("step %0d: aborts %h without a request", index, group_vector));
    end
    if (probe_results.size() != 0) begin
      fail($sformatf("step %0d: probe response without a probe", index));
    end
    check_thread_outputs(step, $sformatf("after step %0d", index));
  endtask

  string play_path = "";
  int    play_index = 0;

  task automatic load_steps(input string path);
    for (int i = 0; i < STEP_LIMIT; i++) begin
      steps[i] = '0;
    end
    $readmemh(path, steps);
    play_path  = path;
    play_index = 0;
    if (step_op(steps[0]) == OP_END) begin
      fail($sformatf("no steps read from %s", path));
    end
  endtask

  // Plays the steps up to the next mark, or to the end
  task automatic play_part();
    int last;
    while (step_op(steps[play_index]) != OP_END) begin
      case (step_op(steps[play_index]))
        OP_MARK: begin
          play_index++;
          return;
        end
        OP_CYCLE, OP_TXN: begin
          play_stream();
        end
        OP_BEGIN, OP_COMMIT, OP_ACCESS, OP_PROBE: begin
          last = play_index;
          while (!steps[last][F_LAST]) begin
            last++;
          end
          run_group(play_index, last);
          play_index = last + 1;
        end
        default: begin
          run_solo(play_index);
          play_index++;
        end
      endcase
    end
    $display("played %0d steps of %s", play_index, play_path);
  endtask

  // The player runs in a process of its own and every run calls it through
  // play_next. Verilator copies a task into each place that calls it, and the
  // player's tasks are large.
  bit play_request = 1'b0;

  initial begin
    forever begin
      wait (play_request);
      play_part();
      play_request = 1'b0;
    end
  end

  task automatic play_next();
    play_request = 1'b1;
    wait (!play_request);
  endtask

  task automatic play(input string path);
    load_steps(path);
    play_next();
  endtask

  // ==========================================================================
  // Streams compared cycle by cycle
  // ==========================================================================

  // A stream presents its requests in fixed cycles and expects each one taken in
  // its cycle, a begin or commit in the cycle after it is presented. The
  // reference model gives the outputs of every cycle. txn_busy is left open where
  // only the length of a sweep decides it (specification, section 5.7) and in the
  // cycle after an access's age rule (interface specification, section 2.4).
  bit          streaming   = 1'b0;
  int unsigned stream_left = 0;
  logic [7:0]  open_before = '0;
  logic [7:0]  busy_seen   = '0;

  task automatic compare_cycle(input logic [STEP_BITS-1:0] word, input int unsigned offset);
    logic [7:0] known;
    logic [7:0] rose;
    if (probe_resp_valid !== word[C_RESPONSE] || probe_resp_conflict !== word[C_CONFLICT]) begin
      fail($sformatf("stream cycle %0d: probe response valid %b conflict %b, expected %b %b",
                     offset, probe_resp_valid, probe_resp_conflict, word[C_RESPONSE], word[C_CONFLICT]));
    end
    if (abort_vector !== word[C_VECTOR +: 8]) begin
      fail($sformatf("stream cycle %0d: abort_vector %h, expected %h", offset, abort_vector,
                     word[C_VECTOR +: 8]));
    end
    if (abort_cause !== word[C_CAUSE +: 16]) begin
      fail($sformatf("stream cycle %0d: abort_cause %h, expected %h", offset, abort_cause,
                     word[C_CAUSE +: 16]));
    end
    if (txn_promoted !== word[C_PROMOTED +: 8]) begin
      fail($sformatf("stream cycle %0d: txn_promoted %h, expected %h", offset, txn_promoted,
                     word[C_PROMOTED +: 8]));
    end
    known = word[C_BUSY_KNOWN +: 8];
    if (((txn_busy ^ word[C_BUSY +: 8]) & known) !== 8'd0) begin
      fail($sformatf("stream cycle %0d: txn_busy %h, expected %h under %h", offset, txn_busy,
                     word[C_BUSY +: 8], known));
    end

    // Through cycles left open only a sweep can end, so a bit may fall but not rise
    rose = ~known & open_before & txn_busy & ~busy_seen;
    if (rose != 8'd0) begin
      fail($sformatf("stream cycle %0d: txn_busy %h rose in bits %h while only a sweep could end",
                     offset, txn_busy, rose));
    end
    open_before = ~known;
    busy_seen   = txn_busy;
  endtask

  task automatic play_stream();
    int                   first;
    int                   words;
    int                   window_first;
    int                   window_last;
    int unsigned          start;
    int unsigned          taken_cycle;
    bit                   txn_open;
    bit                   driven [3];
    logic [STEP_BITS-1:0] word;

    // Length and measured window
    first        = play_index;
    words        = 0;
    window_first = -1;
    window_last  = -1;
    for (int i = first; step_op(steps[i]) == OP_CYCLE || step_op(steps[i]) == OP_TXN; i++) begin
      if (step_op(steps[i]) == OP_CYCLE) begin
        if (steps[i][C_WINDOW]) begin
          window_first = window_first < 0 ? words : window_first;
          window_last  = words;
        end
        words++;
      end
    end

    @(negedge clk);
    start = cycle;
    if (window_first >= 0) begin
      window_start = start + window_first;
      window_end   = start + window_last + 1;
    end
    streaming   = 1'b1;
    stream_left = words;
    open_before = '0;
    txn_open    = 1'b0;
    driven      = '{1'b0, 1'b0, 1'b0};

    forever begin
      // Requests of the previous cycle
      if (driven[P_PROBE] && handshake_cycle[P_PROBE] != cycle - 1) begin
        fail($sformatf("stream cycle %0d: the probe was not taken", cycle - 1 - start));
      end
      if (driven[P_ACC0] && handshake_cycle[P_ACC0] != cycle - 1) begin
        fail($sformatf("stream cycle %0d: the access on port 0 was not taken", cycle - 1 - start));
      end
      if (driven[P_ACC1] && handshake_cycle[P_ACC1] != cycle - 1) begin
        fail($sformatf("stream cycle %0d: the access on port 1 was not taken", cycle - 1 - start));
      end
      if (txn_open && cycle == taken_cycle + 1) begin
        if (handshake_cycle[P_TXN] != taken_cycle) begin
          fail($sformatf("stream cycle %0d: the begin or commit presented in the cycle before was not taken",
                         taken_cycle - start));
        end
        txn_valid = 1'b0;
        txn_open  = 1'b0;
      end
      idle_ports_but_txn();
      driven = '{1'b0, 1'b0, 1'b0};
      if (stream_left == 0) begin
        if (!txn_open) begin
          break;
        end
        @(negedge clk);
        continue;
      end

      if (step_op(steps[play_index]) == OP_TXN) begin
        txn_valid   = 1'b1;
        txn_thread  = steps[play_index][F_THREAD +: 3];
        txn_commit  = steps[play_index][F_FLAG];
        txn_ts      = steps[play_index][F_DATA +: 32];
        txn_open    = 1'b1;
        taken_cycle = cycle + 1;
        play_index++;
      end
      word = steps[play_index];
      if (step_op(word) != OP_CYCLE) begin
        fail($sformatf("step %0d: a begin or commit of a stream without its cycle", play_index));
        break;
      end
      compare_cycle(word, cycle - start);

      if (word[C_PROBE_VALID]) begin
        probe_valid = 1'b1;
        probe_addr  = word[C_PROBE_ADDRESS +: 46];
        probe_inv   = word[C_PROBE_INV];
        probe_ts    = word[C_PROBE_TS +: 32];
        driven[P_PROBE] = 1'b1;
      end
      if (word[C_ACCESS0_VALID]) begin
        access0_valid  = 1'b1;
        access0_addr   = word[C_ACCESS0_ADDRESS +: 46];
        access0_thread = word[C_ACCESS0_THREAD +: 3];
        access0_write  = word[C_ACCESS0_WRITE];
        driven[P_ACC0] = 1'b1;
      end
      if (word[C_ACCESS1_VALID]) begin
        access1_valid  = 1'b1;
        access1_addr   = word[C_ACCESS1_ADDRESS +: 46];
        access1_thread = word[C_ACCESS1_THREAD +: 3];
        access1_write  = word[C_ACCESS1_WRITE];
        driven[P_ACC1] = 1'b1;
      end
      play_index++;
      stream_left--;
      @(negedge clk);
    end
    idle_ports();
    streaming = 1'b0;
  endtask

  task automatic idle_ports_but_txn();
    probe_valid   = 1'b0;
    access0_valid = 1'b0;
    access1_valid = 1'b0;
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  localparam logic [2:0] CORE = 3'd5;
  localparam int unsigned TIME_BASE = (1 << 23) - 1500;

  // Driver view of each thread
  localparam int D_IDLE       = 0;
  localparam int D_RUNNING    = 1;
  localparam int D_COMMITTING = 2;

  int          driver_state [THREADS];
  int unsigned driver_attempt [THREADS];
  int unsigned issued [THREADS];
  int unsigned target [THREADS];
  bit          traffic_on = 1'b0;
  bit          traffic_txn = 1'b1;

  function automatic logic [31:0] time_stamp(input int unsigned offset, input logic [8:0] low);
    logic [31:0] now;
    now = TIME_BASE + cycle - offset;
    return {now[22:0], low};
  endfunction

  function automatic logic [45:0] private_line(input int thread);
    logic [34:0] tag;
    logic [7:0]  set;
    tag = 35'(32'h1000 + 32'(thread) * 32'h100 + $urandom_range(0, 15));
    set = 8'($urandom_range(0, 63));
    return {tag, set, 3'($urandom_range(0, 7))};
  endfunction

  function automatic logic [45:0] shared_line();
    logic [34:0] tag;
    logic [7:0]  set;
    tag = 35'(32'h2000 + $urandom_range(0, 7));
    set = 8'($urandom_range(0, 7));
    return {tag, set, 3'($urandom_range(0, 7))};
  endfunction

  function automatic logic [45:0] access_line(input int thread, input int slice);
    logic [45:0] line;
    line = $urandom_range(0, 99) < 8 ? shared_line() : private_line(thread);
    line[2:0] = 3'(slice);
    return line;
  endfunction

  function automatic logic [45:0] probe_line();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 20) begin
      return shared_line();
    end
    if (choice < 35) begin
      return private_line($urandom_range(0, 7));
    end
    return {35'(32'h3000 + $urandom_range(0, 4095)), 8'($urandom_range(0, 255)),
            3'($urandom_range(0, 7))};
  endfunction

  function automatic int pick_thread(input int exclude);
    int choices [$];
    for (int t = 0; t < THREADS; t++) begin
      if (driver_state[t] == D_RUNNING && t != exclude) begin
        choices.push_back(t);
      end
    end
    if (choices.size() == 0) begin
      for (int t = 0; t < THREADS; t++) begin
        if (driver_state[t] == D_IDLE && t != exclude) begin
          choices.push_back(t);
        end
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  task automatic traffic_reset();
    for (int t = 0; t < THREADS; t++) begin
      driver_state[t]   = D_IDLE;
      driver_attempt[t] = 0;
      issued[t]         = 0;
      target[t]         = 0;
    end
    idle_ports();
  endtask

  // One cycle of traffic, driven at the falling edge
  task automatic traffic_cycle();
    int thread0;
    int thread1;
    int slice0;
    int slice1;
    int txn_candidate;

    // Thread view: an abort ends the attempt
    for (int t = 0; t < THREADS; t++) begin
      if (driver_state[t] == D_RUNNING && (!in_txn[t] || attempt[t] != driver_attempt[t])) begin
        driver_state[t] = D_IDLE;
      end
    end

    // Handshakes of the last cycle free the ports
    if (probe_valid && handshake_cycle[P_PROBE] == cycle - 1) begin
      probe_valid = 1'b0;
    end
    if (access0_valid && handshake_cycle[P_ACC0] == cycle - 1) begin
      access0_valid = 1'b0;
    end
    if (access1_valid && handshake_cycle[P_ACC1] == cycle - 1) begin
      access1_valid = 1'b0;
    end
    if (txn_valid && handshake_cycle[P_TXN] == cycle - 1) begin
      txn_valid = 1'b0;
      if (txn_commit) begin
        driver_state[txn_thread] = D_IDLE;
      end else if (in_txn[txn_thread]) begin
        driver_state[txn_thread]   = D_RUNNING;
        driver_attempt[txn_thread] = attempt[txn_thread];
        issued[txn_thread]         = 0;
        target[txn_thread]         = $urandom_range(40, 160);
      end
    end

    if (!traffic_on) begin
      return;
    end

    // Probe every cycle
    if (!probe_valid) begin
      probe_valid = 1'b1;
      probe_addr  = probe_line();
      probe_inv   = $urandom_range(0, 1);
      probe_ts    = time_stamp($urandom_range(0, 500), {3'd2, 3'($urandom_range(0, 7)), 3'd0});
    end

    // Two accesses to distinct slices
    slice0 = access0_valid ? int'(access0_addr[2:0]) : $urandom_range(0, 7);
    if (!access0_valid) begin
      thread0 = pick_thread(-1);
      if (thread0 >= 0) begin
        access0_valid  = 1'b1;
        access0_thread = 3'(thread0);
        access0_write  = $urandom_range(0, 3) == 0;
        access0_addr   = access_line(thread0, slice0);
        issued[thread0]++;
      end
    end
    if (!access1_valid) begin
      slice1  = (slice0 + $urandom_range(1, 7)) % 8;
      thread1 = pick_thread(-1);
      if (thread1 >= 0) begin
        access1_valid  = 1'b1;
        access1_thread = 3'(thread1);
        access1_write  = $urandom_range(0, 3) == 0;
        access1_addr   = access_line(thread1, slice1);
        issued[thread1]++;
      end
    end

    // Begins and commits, one at a time
    if (txn_valid || !traffic_txn) begin
      return;
    end
    txn_candidate = -1;
    for (int k = 0; k < THREADS && txn_candidate < 0; k++) begin
      int t;
      t = (cycle + k) % THREADS;
      if (driver_state[t] == D_RUNNING && issued[t] >= target[t]
          && !(access0_valid && access0_thread == t) && !(access1_valid && access1_thread == t)) begin
        txn_candidate = t;
        driver_state[t] = D_COMMITTING;
        txn_commit = 1'b1;
      end else if (driver_state[t] == D_IDLE && !txn_busy[t] && !busy_before[t]) begin
        txn_candidate = t;
        txn_commit = 1'b0;
      end
    end
    if (txn_candidate >= 0) begin
      txn_valid  = 1'b1;
      txn_thread = 3'(txn_candidate);
      txn_ts     = time_stamp(0, {3'(CORE), 3'(txn_candidate), 3'd0});
    end
  endtask

  task automatic traffic_run(input int count);
    repeat (count) begin
      @(negedge clk);
      traffic_cycle();
    end
  endtask

  // Stops new work, commits what runs, and lets the sweeps end
  task automatic traffic_wind_down(input int drain);
    int guard;
    traffic_txn = 1'b0;
    guard = 0;
    probe_valid = probe_valid && handshake_cycle[P_PROBE] != cycle - 1;
    while (access0_valid || access1_valid || probe_valid || txn_valid) begin
      @(negedge clk);
      traffic_on = 1'b0;
      traffic_cycle();
      if (++guard > 2000) begin
        fail("requests still pending at the end of the traffic");
        return;
      end
    end
    for (int t = 0; t < THREADS; t++) begin
      if (driver_state[t] == D_RUNNING && in_txn[t]) begin
        @(negedge clk);
        txn_valid  = 1'b1;
        txn_thread = 3'(t);
        txn_commit = 1'b1;
        guard = 0;
        do begin
          @(negedge clk);
          if (++guard > 2000) begin
            fail("a final commit was not taken");
            return;
          end
        end while (handshake_cycle[P_TXN] != cycle - 1);
        txn_valid = 1'b0;
        driver_state[t] = D_IDLE;
      end
    end
    clocks(drain);
  endtask

  // --------------------------------------------------------------------------
  // Traffic with long transactions over random lines
  // --------------------------------------------------------------------------

  // Transactions of 400 to 1,200 accesses to random lines keep sweeps running
  // in every slice, with many new words in the write buffers. Every probe is
  // younger than every local transaction, so probes abort nobody.
  function automatic logic [45:0] random_line();
    return {14'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [31:0] younger_stamp();
    logic [22:0] later;
    later = 23'(TIME_BASE + cycle + 64);
    return {later, 3'd2, 3'($urandom_range(0, 7)), 3'd0};
  endfunction

  function automatic bit presents_access(input int thread);
    return (access0_valid && access0_thread == thread) || (access1_valid && access1_thread == thread);
  endfunction

  function automatic int pick_running();
    int choices [$];
    for (int t = 0; t < THREADS; t++) begin
      if (driver_state[t] == D_RUNNING && issued[t] < target[t]) begin
        choices.push_back(t);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  task automatic long_access(input int port, input int avoid_slice);
    int          thread;
    logic [45:0] line;
    thread = pick_running();
    if (thread < 0) begin
      return;
    end
    line = random_line();
    if (avoid_slice >= 0 && int'(line[2:0]) == avoid_slice) begin
      line[2:0] = 3'((avoid_slice + $urandom_range(1, 7)) % 8);
    end
    issued[thread]++;
    if (port == P_ACC0) begin
      access0_valid  = 1'b1;
      access0_thread = 3'(thread);
      access0_addr   = line;
      access0_write  = $urandom_range(0, 99) < 30;
    end else begin
      access1_valid  = 1'b1;
      access1_thread = 3'(thread);
      access1_addr   = line;
      access1_write  = $urandom_range(0, 99) < 30;
    end
  endtask

  task automatic long_traffic_cycle();
    int candidate;
    int first;

    // Thread view: an abort ends the attempt
    for (int t = 0; t < THREADS; t++) begin
      if (driver_state[t] == D_RUNNING && (!in_txn[t] || attempt[t] != driver_attempt[t])) begin
        driver_state[t] = D_IDLE;
      end
    end

    // Handshakes of the last cycle free the ports
    if (probe_valid && handshake_cycle[P_PROBE] == cycle - 1) begin
      probe_valid = 1'b0;
    end
    if (access0_valid && handshake_cycle[P_ACC0] == cycle - 1) begin
      access0_valid = 1'b0;
    end
    if (access1_valid && handshake_cycle[P_ACC1] == cycle - 1) begin
      access1_valid = 1'b0;
    end
    if (txn_valid && handshake_cycle[P_TXN] == cycle - 1) begin
      txn_valid = 1'b0;
      if (txn_commit) begin
        driver_state[txn_thread] = D_IDLE;
      end else if (in_txn[txn_thread]) begin
        driver_state[txn_thread]   = D_RUNNING;
        driver_attempt[txn_thread] = attempt[txn_thread];
        issued[txn_thread]         = 0;
        target[txn_thread]         = $urandom_range(400, 1200);
      end
    end

    // Probe every cycle, 64 cycles younger than the newest begin
    if (!probe_valid) begin
      probe_valid = 1'b1;
      probe_addr  = random_line();
      probe_inv   = $urandom_range(0, 1);
      probe_ts    = younger_stamp();
    end

    // Two accesses to distinct slices
    if (!access0_valid) begin
      long_access(P_ACC0, access1_valid ? int'(access1_addr[2:0]) : -1);
    end
    if (!access1_valid) begin
      long_access(P_ACC1, access0_valid ? int'(access0_addr[2:0]) : -1);
    end

    // Begins and commits, one at a time, and none for a thread with an access waiting
    if (txn_valid) begin
      return;
    end
    candidate = -1;
    first     = $urandom_range(0, THREADS - 1);
    for (int k = 0; k < THREADS && candidate < 0; k++) begin
      int t;
      t = (first + k) % THREADS;
      if (presents_access(t)) begin
        continue;
      end
      if (driver_state[t] == D_RUNNING && issued[t] >= target[t]) begin
        candidate       = t;
        driver_state[t] = D_COMMITTING;
        txn_commit      = 1'b1;
      end else if (driver_state[t] == D_IDLE && !txn_busy[t]) begin
        candidate  = t;
        txn_commit = 1'b0;
      end
    end
    if (candidate >= 0) begin
      txn_valid  = 1'b1;
      txn_thread = 3'(candidate);
      txn_ts     = time_stamp(0, {3'(CORE), 3'(candidate), 3'd0});
    end
  endtask

  task automatic check_counters();
    apb_expect(REG_COMMIT_COUNT, count_commit);
    apb_expect(REG_ABORT_COUNT, count_abort);
    apb_expect(REG_PROBE_COUNT, count_probe);
    apb_expect(REG_PROBE_CONFLICT_COUNT, count_probe_conflict);
    apb_expect(REG_PROTOCOL_ERROR_COUNT, count_protocol_error);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_up();
    traffic_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    clocks(8);
    tap_reset();
    @(negedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    wait_ports(INIT_LIMIT);
  endtask

  // Random slices, lines and probes, with no shaping around stalls. This run
  // gives the throughput and probe latency figures.
  task automatic run_throughput();
    int unsigned measured;
    real         rate;
    start_up();
    window_start = cycle + 400;
    window_end   = window_start + 10000;
    traffic_on   = 1'b1;
    traffic_txn  = 1'b1;
    traffic_run(window_end - cycle + 10);
    traffic_wind_down(1300);
    measured = window_end - window_start;
    rate = real'(window_requests) / real'(measured);
    $display("throughput: %0d requests in %0d cycles, %0d slots left empty, %0d commits, %0d aborts, %0d conflicts",
             window_requests, measured, window_empty, count_commit, count_abort, count_probe_conflict);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE probe_latency_cycles %0d", worst_latency);
    check_counters();
    apb_expect(REG_THREAD_STATE, 32'h0);
    if (count_commit == 0 || count_abort == 0) begin
      fail("the random traffic committed or aborted nothing");
    end
  endtask

  // --------------------------------------------------------------------------
  // Probe hold in each slice
  // --------------------------------------------------------------------------

  localparam logic [2:0] HOLD_THREAD = 3'd0;

  // In every cycle an access of HOLD_THREAD to SLICE and a probe to another
  // slice. The first four accesses write new lines and the rest write them
  // again, which changes no word. SRAM A is then never free for the buffered
  // writes, while SRAM P takes them at once, so four entries wait for SRAM A
  // alone. They ask for no probe slot, and every request is taken at once.
  task automatic no_hold_for_sram_a(input int slice);
    logic [45:0] lines [4];
    for (int i = 0; i < 4; i++) begin
      lines[i] = {35'(32'h5A00 + slice), 8'(32'h20 + 16 * i), 3'(slice)};
    end
    for (int step = 0; step <= 48; step++) begin
      @(negedge clk);
      if (step > 0 && (handshake_cycle[P_ACC0] != cycle - 1 || handshake_cycle[P_PROBE] != cycle - 1)) begin
        fail($sformatf("slice %0d: a request waited while its buffered writes waited for SRAM A alone",
                       slice));
        break;
      end
      if (step == 48) begin
        break;
      end
      access0_valid  = 1'b1;
      access0_thread = HOLD_THREAD;
      access0_write  = 1'b1;
      access0_addr   = lines[step % 4];
      probe_valid    = 1'b1;
      probe_addr     = {35'h5C00, 8'(step), 3'((slice + 1 + step % 7) % 8)};
      probe_inv      = 1'b0;
      probe_ts       = younger_stamp();
    end
    idle_ports();
    clocks(16);
  endtask

  // Five accesses of HOLD_THREAD write new lines in SLICE, with a probe to
  // SLICE in every cycle. SRAM A writes the five entries once the accesses
  // end, but the probes take SRAM P, so entries wait for SRAM P alone with
  // three free, and probe_ready must fall.
  task automatic hold_for_sram_p(input int slice);
    logic [45:0] lines [5];
    int          written;
    int unsigned held;
    for (int i = 0; i < 5; i++) begin
      lines[i] = {35'(32'h5B00 + slice), 8'(32'h80 + 16 * i), 3'(slice)};
    end
    written = 0;
    held    = 0;
    for (int step = 0; step <= 64; step++) begin
      @(negedge clk);
      if (access0_valid && handshake_cycle[P_ACC0] == cycle - 1) begin
        access0_valid = 1'b0;
        written++;
      end
      if (probe_valid && handshake_cycle[P_PROBE] == cycle - 1) begin
        probe_valid = 1'b0;
      end else if (probe_valid) begin
        held++;
      end
      if (step == 64) begin
        break;
      end
      if (!access0_valid && written < 5) begin
        access0_valid  = 1'b1;
        access0_thread = HOLD_THREAD;
        access0_write  = 1'b1;
        access0_addr   = lines[written];
      end
      if (!probe_valid) begin
        probe_valid = 1'b1;
        probe_addr  = {35'h5C00, 8'(step), 3'(slice)};
        probe_inv   = 1'b0;
        probe_ts    = younger_stamp();
      end
    end
    while (probe_valid || access0_valid) begin
      @(negedge clk);
      if (access0_valid && handshake_cycle[P_ACC0] == cycle - 1) begin
        access0_valid = 1'b0;
        written++;
      end
      if (probe_valid && handshake_cycle[P_PROBE] == cycle - 1) begin
        probe_valid = 1'b0;
      end
    end
    if (written != 5 || held == 0) begin
      fail($sformatf("slice %0d: %0d of 5 writes taken, probes held in %0d cycles while its buffered writes waited for SRAM P",
                     slice, written, held));
    end
    clocks(16);
  endtask

  task automatic probe_holds();
    txn_request(HOLD_THREAD, 1'b0, time_stamp(0, {3'(CORE), HOLD_THREAD, 3'd0}));
    for (int slice = 0; slice < 8; slice++) begin
      no_hold_for_sram_a(slice);
      hold_for_sram_p(slice);
    end
    txn_request(HOLD_THREAD, 1'b1, 32'h0);
  endtask

  // The hold rule in each slice, then long transactions over random lines,
  // which end often enough that sweeps run in every slice through the
  // measured window. Probes must keep their rate while the write buffers
  // hold words that SRAM A has not yet taken.
  task automatic run_sweep_throughput();
    int unsigned measured;
    int unsigned ended;
    real         rate;
    start_up();
    probe_holds();
    window_start = cycle + 2000;
    window_end   = window_start + 30000;
    while (cycle < window_end) begin
      @(negedge clk);
      long_traffic_cycle();
    end
    ended = count_commit + count_abort;
    traffic_wind_down(1300);
    measured = window_end - window_start;
    rate = real'(window_requests) / real'(measured);
    $display("sweep throughput: %0d requests in %0d cycles, %0d probes, probe_ready low in %0d cycles, %0d slots left empty",
             window_requests, measured, window_probes, window_held, window_empty);
    $display("sweep throughput: %0d commits, %0d aborts, %0d probe conflicts", count_commit, count_abort,
             count_probe_conflict);
    $display("FIGURE sweep_requests_per_cycle %0.3f", rate);
    if (rate < 2.97) begin
      fail($sformatf("%0.3f requests a cycle while sweeps run, below 2.97", rate));
    end
    if (ended < 40) begin
      fail($sformatf("only %0d transactions ended, too few to keep sweeps running", ended));
    end
    check_counters();
    apb_expect(REG_THREAD_STATE, 32'h0);
  endtask

  // The measured window is the full-rate part of the stream of tests/cases/workload.hex.
  // The stream is built never to stall, so its rate is not the throughput figure.
  task automatic run_workload();
    int unsigned measured;
    real         rate;
    start_up();
    play("tests/cases/workload.hex");
    measured = window_end - window_start;
    if (measured == 0) begin
      fail("the workload stream has no measured window");
      return;
    end
    rate = real'(window_requests) / real'(measured);
    $display("workload: %0d requests in %0d cycles, %0d slots left empty, %0d commits, %0d aborts, %0d conflicts",
             window_requests, measured, window_empty, count_commit, count_abort, count_probe_conflict);
    $display("STREAM requests_per_cycle %0.3f", rate);
    $display("STREAM probe_latency_cycles %0d", worst_latency);
    check_counters();
    if (count_commit == 0 || count_abort == 0) begin
      fail("the workload committed or aborted nothing");
    end
  endtask

  // No thread in a transaction and a probe every cycle, the activity of idle power
  task automatic run_idle();
    localparam int unsigned IDLE_WINDOW = 4000;
    int unsigned measured;
    start_up();
    window_start = cycle + 400;
    window_end   = window_start + IDLE_WINDOW;
    while (cycle < window_end + 10) begin
      @(negedge clk);
      if (probe_valid && handshake_cycle[P_PROBE] == cycle - 1) begin
        probe_valid = 1'b0;
      end
      if (!probe_valid) begin
        probe_valid = 1'b1;
        probe_addr  = probe_line();
        probe_inv   = $urandom_range(0, 1);
        probe_ts    = time_stamp($urandom_range(0, 500), {3'd2, 3'($urandom_range(0, 7)), 3'd0});
      end
    end
    @(negedge clk);
    idle_ports();
    clocks(20);
    measured = window_end - window_start;
    $display("idle: %0d probes in %0d cycles, %0d conflicts, %0d access handshakes",
             window_requests, measured, count_probe_conflict, handshakes[P_ACC0] + handshakes[P_ACC1]);
    if (window_requests != measured) begin
      fail($sformatf("idle probes at %0d of %0d cycles, not at full rate", window_requests, measured));
    end
    if (count_probe_conflict != 0 || handshakes[P_ACC0] + handshakes[P_ACC1] != 0) begin
      fail("an idle unit answered a conflict or took an access");
    end
    check_counters();
    apb_expect(REG_THREAD_STATE, 32'h0);
  endtask

  task automatic run_directed(input string name);
    start_up();
    play($sformatf("tests/cases/%s.hex", name));
    if (name == "conflict") begin
      play("tests/cases/age_order.hex");
    end
    if (name == "cases") begin
      sweep_under_access_stream();
    end
    if (name == "sweep") begin
      sweeps_over_slices();
    end
  endtask

  // One slice takes an access every cycle, none of which writes, while a begin waits
  // for that slice's sweep. The sweep must still end, at one set in 16 cycles, so the
  // begin is taken while the stream goes on.
  task automatic sweep_under_access_stream();
    logic [45:0] line;
    int          waited;
    bit          taken;
    int unsigned sweep_start;
    int unsigned stream_start;
    int          stream_cycles;
    int          sets_left;

    line = {35'h3C0, 8'h11, 3'd3};
    txn_request(3'd6, 1'b0, 32'h0000_0106);
    access_request(3'd6, line, 1'b0);
    txn_request(3'd5, 1'b0, 32'h0000_0205);
    txn_request(3'd5, 1'b1, 32'h0);
    sweep_start = handshake_cycle[P_TXN];
    txn_request(3'd5, 1'b0, 32'h0000_0305);
    txn_request(3'd5, 1'b1, 32'h0);

    @(negedge clk);
    access0_valid  = 1'b1;
    access0_thread = 3'd6;
    access0_write  = 1'b0;
    access0_addr   = line;
    @(negedge clk);
    stream_start = handshake_cycle[P_ACC0];
    if (stream_start != cycle - 1) begin
      fail("the first access of the stream was not taken at once");
    end
    clocks(19);
    if (!txn_busy[5]) begin
      fail("txn_busy[5] low while the sweep of its next epoch runs");
    end
    txn_valid  = 1'b1;
    txn_thread = 3'd5;
    txn_commit = 1'b0;
    txn_ts     = 32'h0000_0405;
    waited     = 0;
    taken      = 1'b0;
    while (!taken && waited < 8000) begin
      @(negedge clk);
      waited++;
      taken = handshake_cycle[P_TXN] == cycle - 1;
    end
    txn_valid     = 1'b0;
    access0_valid = 1'b0;
    if (!taken) begin
      fail("a begin waited for ever behind a sweep starved by accesses");
    end
    $display("the begin waited %0d cycles for the sweep under the access stream", waited);

    // Sweep pace under the stream
    // Until the stream reaches the slice, within four cycles of its first handshake,
    // the sweep may read a set in every cycle. From then on an access waits in every
    // cycle, so each sweep read goes only after its 15 cycles of waiting, and every
    // set left takes 16 cycles. The last read, the completion in the top and the
    // begin take well under 64 cycles more.
    sets_left     = 256 - int'(stream_start + 4 - sweep_start);
    stream_cycles = int'(handshake_cycle[P_TXN] - stream_start);
    if (taken && (stream_cycles < 16 * sets_left || stream_cycles > 16 * 256 + 64)) begin
      fail($sformatf("the sweep ended %0d cycles into the access stream, expected %0d to %0d",
                     stream_cycles, 16 * sets_left, 16 * 256 + 64));
    end
    clocks(20);
    txn_request(3'd5, 1'b1, 32'h0);
    txn_request(3'd6, 1'b1, 32'h0);
    clocks(1300);
  endtask

  // --------------------------------------------------------------------------
  // Sweeps over whole slices
  // --------------------------------------------------------------------------

  // Each thread runs rounds 0 to 3 and begins each one straight after the
  // commit of the one before, so that its lines are written while the old
  // epoch is swept. A round writes every slice on two sets 128 apart, so one
  // of each pair lies ahead of wherever a sweep stands. A line stays held
  // through the sweep beside it and is free when its epoch comes round again.
  localparam logic [31:0] SWEEP_REQUESTER = 32'h0100_0010;

  function automatic logic [31:0] sweep_stamp(input int round, input int thread);
    return {23'(32'h60 + round), CORE, 3'(thread), 3'd0};
  endfunction

  function automatic logic [45:0] sweep_line(input int round, input int thread, input int slice,
                                             input bit upper);
    logic [7:0] set;
    set = 8'(32'h20 + 3 * thread + round) | (upper ? 8'h80 : 8'h00);
    return {35'(32'h6A00 + round), set, 3'(slice)};
  endfunction

  task automatic access_both(input logic [2:0] thread, input logic [45:0] line0, input bit write0,
                             input logic [45:0] line1, input bit write1);
    int guard;
    @(negedge clk);
    access0_valid  = 1'b1;
    access0_thread = thread;
    access0_addr   = line0;
    access0_write  = write0;
    access1_valid  = 1'b1;
    access1_thread = thread;
    access1_addr   = line1;
    access1_write  = write1;
    guard = 0;
    while (access0_valid || access1_valid) begin
      @(negedge clk);
      if (access0_valid && handshake_cycle[P_ACC0] == cycle - 1) begin
        access0_valid = 1'b0;
      end
      if (access1_valid && handshake_cycle[P_ACC1] == cycle - 1) begin
        access1_valid = 1'b0;
      end
      if (++guard > LATE_LIMIT) begin
        fail("an access pair was not taken");
        idle_ports();
        return;
      end
    end
  endtask

  task automatic sweep_touch(input int round, input int thread);
    for (int k = 0; k < 8; k++) begin
      access_both(3'(thread), sweep_line(round, thread, k, 1'b0), k[0],
                  sweep_line(round, thread, (k + 4) % 8, 1'b1), !k[0]);
    end
  endtask

  // A younger requester gets conflict from a held line and aborts nobody
  task automatic sweep_probe(input int round, input int thread, input bit held);
    for (int slice = 0; slice < 8; slice++) begin
      for (int upper = 0; upper < 2; upper++) begin
        logic [45:0] line;
        int unsigned aborts;
        line   = sweep_line(round, thread, slice, upper[0]);
        aborts = count_abort;
        probe_request(line, 1'b1, SWEEP_REQUESTER);
        if (probe_results.size() == 0 || probe_results[$] != held || count_abort != aborts) begin
          fail($sformatf("round %0d line %h of thread %0d is %s after the sweep",
                         round, line, thread, held ? "lost" : "held"));
        end
      end
    end
  endtask

  task automatic sweeps_over_slices();
    // Round 0
    for (int t = 0; t < THREADS; t++) begin
      txn_request(3'(t), 1'b0, sweep_stamp(0, t));
      sweep_touch(0, t);
    end

    // Round 1 beside the sweep of round 0
    for (int t = 0; t < THREADS; t++) begin
      txn_request(3'(t), 1'b1, 32'h0);
      txn_request(3'(t), 1'b0, sweep_stamp(1, t));
      sweep_touch(1, t);
    end
    clocks(600);
    for (int t = 0; t < THREADS; t++) begin
      sweep_probe(1, t, 1'b1);
    end

    // Round 2 beside the sweep of round 1, in the epoch of round 0
    for (int t = 0; t < THREADS; t++) begin
      txn_request(3'(t), 1'b1, 32'h0);
      txn_request(3'(t), 1'b0, sweep_stamp(2, t));
      sweep_touch(2, t);
      sweep_probe(0, t, 1'b0);
    end
    clocks(600);
    for (int t = 0; t < THREADS; t++) begin
      sweep_probe(2, t, 1'b1);
    end

    // Round 3 in the epoch of round 1
    for (int t = 0; t < THREADS; t++) begin
      txn_request(3'(t), 1'b1, 32'h0);
      txn_request(3'(t), 1'b0, sweep_stamp(3, t));
      sweep_probe(1, t, 1'b0);
      txn_request(3'(t), 1'b1, 32'h0);
    end
    clocks(1300);
    check_counters();
    apb_expect(REG_THREAD_STATE, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A begin, an access and a probe presented in the first cycle after rst_n
  task automatic first_requests_after_reset();
    int          guard;
    logic [45:0] line;
    line = {35'h4321, 8'h5A, 3'd6};
    txn_valid      = 1'b1;
    txn_thread     = 3'd2;
    txn_commit     = 1'b0;
    txn_ts         = time_stamp(0, {3'(CORE), 3'd2, 3'd0});
    access0_valid  = 1'b1;
    access0_thread = 3'd3;
    access0_write  = 1'b1;
    access0_addr   = {35'h4322, 8'h5A, 3'd6};
    probe_valid    = 1'b1;
    probe_addr     = line;
    probe_inv      = 1'b1;
    probe_ts       = time_stamp(0, {3'd2, 3'd0, 3'd0});
    guard = 0;
    while (txn_valid || access0_valid || probe_valid) begin
      @(negedge clk);
      if (txn_valid && handshake_cycle[P_TXN] == cycle - 1 && handshakes[P_TXN] != 0) begin
        txn_valid = 1'b0;
      end
      if (access0_valid && handshake_cycle[P_ACC0] == cycle - 1 && handshakes[P_ACC0] != 0) begin
        access0_valid = 1'b0;
      end
      if (probe_valid && handshake_cycle[P_PROBE] == cycle - 1 && handshakes[P_PROBE] != 0) begin
        probe_valid = 1'b0;
      end
      if (++guard > INIT_LIMIT) begin
        fail("a request presented after rst_n was not taken");
        idle_ports();
        return;
      end
    end
    clocks(12);

    // The first begin holds a line that a probe then finds
    if (!in_txn[2]) begin
      fail("the first begin after rst_n did not start a transaction");
    end
    access0_valid  = 1'b1;
    access0_thread = 3'd2;
    access0_write  = 1'b1;
    access0_addr   = line;
    @(negedge clk);
    while (!(handshake_cycle[P_ACC0] == cycle - 1)) @(negedge clk);
    access0_valid = 1'b0;
    clocks(12);
    probe_valid = 1'b1;
    probe_addr  = line;
    probe_inv   = 1'b0;
    probe_ts    = time_stamp(0, {3'd2, 3'd1, 3'd0});
    @(negedge clk);
    while (!(handshake_cycle[P_PROBE] == cycle - 1)) @(negedge clk);
    probe_valid = 1'b0;
    clocks(10);
    if (probe_results.size() == 0 || probe_results[$] != 1'b1) begin
      fail("a probe after rst_n missed the line of the first transaction");
    end
    txn_valid  = 1'b1;
    txn_commit = 1'b1;
    txn_thread = 3'd2;
    @(negedge clk);
    while (!(handshake_cycle[P_TXN] == cycle - 1)) @(negedge clk);
    txn_valid = 1'b0;
  endtask

  // An IDCODE scan from wherever the TAP stands
  task automatic tap_idcode_scan(input string when);
    logic [3:0]   captured;
    logic [127:0] out;
    tap_instruction(IR_IDCODE, captured);
    tap_data(32, '0, out);
    if (out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h %s", out[31:0], when));
    end
  endtask

  // An APB read in the first pclk cycle, which may end with pslverr while the far
  // side leaves reset
  task automatic apb_read_first(input string when);
    logic [31:0] data;
    bit          error;
    apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, error);
    if (!error && data != ID_VALUE) begin
      fail($sformatf("ID reads %h %s", data, when));
    end
    apb_expect(REG_ID, ID_VALUE);
  endtask

  // The traffic, the first requests after each reset and the register values come
  // from tests/cases/reset.hex. Each of its marks hands over to the reset below.
  task automatic run_reset();
    logic [31:0]  data;
    bit           error;
    logic [127:0] out;
    logic [103:0] status;

    start_up();
    load_steps("tests/cases/reset.hex");

    // rst_n alone two cycles after a stream, cutting off an APB transfer
    fork
      begin
        play_next();
        core_reset(12);
      end
      begin
        wait (streaming && stream_left <= 15);
        apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, error);
        if (!error) begin
          fail("an APB read cut off by rst_n ended without pslverr");
        end
      end
    join

    // Requests at every port in the first cycle after the release
    fork
      play_next();
      apb_read_first("after rst_n");
      tap_idcode_scan("after rst_n");
    join
    play_next();

    // APB while rst_n is low ends with pslverr and changes nothing
    @(negedge clk);
    rst_n = 1'b0;
    idle_ports();
    apb_write(REG_CONTROL, 32'h9, 4'hF, 1'b1);
    apb_read(REG_ID, data, 1'b1);
    tap_idcode_scan("while rst_n is low");
    rst_n = 1'b1;
    wait_ports(INIT_LIMIT);
    play_next();

    // presetn alone in mid-stream and in mid-transfer. The stream keeps every
    // thread below the thresholds written here, so that the write cut off by
    // presetn, which may or may not take effect, changes no promotion.
    play_next();
    fork
      play_next();
      begin
        wait (streaming);
        clocks(100);
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b1;
        paddr   = REG_CONTROL;
        pwdata  = 32'h9;
        pstrb   = 4'hF;
        @(negedge pclk);
        penable = 1'b1;
        @(negedge pclk);
        if (!streaming) begin
          fail("presetn fell after the stream had ended");
        end
        presetn = 1'b0;
        repeat (4) begin
          @(posedge pclk);
          if (pready || pslverr) begin
            fail("pready or pslverr high while presetn is low");
          end
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        presetn = 1'b1;
        fork
          apb_write(REG_CONTROL, 32'h8);
          tap_idcode_scan("after presetn");
        join
        repeat (20) @(posedge pclk);
        apb_expect(REG_CONTROL, 32'h8);
      end
    join
    play_next();

    // trst_n alone in mid-scan and in an MBIST run
    clocks(200);
    apb_write(REG_MBIST_CONTROL, 32'h1);
    fork
      mbist_wait_run();
      begin
        logic [3:0] captured;
        clocks(100);
        tap_instruction(IR_BYPASS, captured);
        tap_moves(8'b0010, 4);
        tap_moves(8'b0000, 4);
        @(negedge tck);
        trst_n = 1'b0;
        repeat (3) @(negedge tck);
        #3.0;
        trst_n = 1'b1;
        fork
          begin
            tap_moves(8'b0010, 4);
            for (int i = 0; i < 32; i++) begin
              bit bit_out;
              tap_step(i == 31, 1'b0, bit_out);
              out[i] = bit_out;
            end
            tap_moves(8'b01, 2);
            if (out[31:0] != IDCODE_VALUE) begin
              fail($sformatf("IDCODE after trst_n reads %h", out[31:0]));
            end
          end
          apb_read_first("after trst_n");
        join
      end
    join
    apb_expect(REG_MBIST_STATUS, 32'h2000_0000);

    // trst_n alone in mid-stream
    fork
      play_next();
      begin
        wait (streaming);
        clocks(300);
        tap_reset();
        tap_idcode_scan("after trst_n in traffic");
      end
    join

    // rst_n after an MBIST run starts no second run
    play_next();
    if (!access0_ready) begin
      fail("the access ports fell again after rst_n");
    end
    tap_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_DONE]) begin
      fail($sformatf("TAP status %h after rst_n", status[31:0]));
    end

    // Scan shift through every chain, then both resets end together and the
    // first requests come at once
    scan_shift();
    rst_n   = 1'b1;
    presetn = 1'b1;
    play_next();
  endtask

  // --------------------------------------------------------------------------
  // Scan shift
  // --------------------------------------------------------------------------

  localparam int SHIFT_CYCLES = 4096;
  localparam int SHIFT_MATCH  = 256;

  // A random stream enters every chain in shift mode, with both resets held. The
  // stream must come out of each chain after some delay of at least one cycle:
  // one exit flop in RTL, the whole chain in a netlist. The kit's scan flop drives
  // SI from QN, so a chain with an odd flop count passes the stream inverted, and
  // either polarity is accepted. Top chains are tied low in RTL, so a constant 0
  // is accepted there.
  // Each bit is driven from just after the falling edge to a quarter period after
  // the rising edge, and random bits fill the rest of the high phase. A lockup latch
  // that is transparent while clk is high then passes the random bits instead.
  task automatic scan_shift();
    logic [SHIFT_CYCLES-1:0] sent [SCAN_CHAINS];
    logic [SHIFT_CYCLES-1:0] seen [SCAN_CHAINS];
    int unsigned             chains_unchanged;
    int unsigned             chains_inverted;
    int unsigned             chains_tied;

    chains_unchanged = 0;
    chains_inverted  = 0;
    chains_tied      = 0;

    @(negedge clk);
    idle_ports();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    shifting  = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = 1'($urandom_range(0, 1));
      end
      #(period_ns / 8.0);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        scan_in[c] = sent[c][t];
      end
      @(posedge clk);
      #(period_ns / 4.0);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(0, 1));
      end
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    clocks(4);
    shifting  = 1'b0;
    clocks(4);

    for (int c = 0; c < SCAN_CHAINS; c++) begin
      bit tied;
      bit found;
      bit inverted;
      tied     = c >= 64 && seen[c][SHIFT_CYCLES-1 -: SHIFT_MATCH] == '0;
      found    = tied;
      inverted = 1'b0;
      for (int d = 2; d + SHIFT_MATCH <= SHIFT_CYCLES && !found; d++) begin
        inverted = seen[c][d +: SHIFT_MATCH] == ~sent[c][1 +: SHIFT_MATCH];
        found    = inverted || seen[c][d +: SHIFT_MATCH] == sent[c][1 +: SHIFT_MATCH];
      end
      if (!found) begin
        fail($sformatf("scan chain %0d passes the shifted stream neither unchanged nor inverted", c));
      end else if (tied) begin
        chains_tied++;
      end else if (inverted) begin
        chains_inverted++;
      end else begin
        chains_unchanged++;
      end
    end
    $display("scan: %0d chains pass the stream unchanged, %0d inverted, %0d are tied low",
             chains_unchanged, chains_inverted, chains_tied);
  endtask

  // --------------------------------------------------------------------------
  // APB register map
  // --------------------------------------------------------------------------

  task automatic make_events();
    // Two commits, the second discarded after an abort by a probe, one protocol
    // error and four probes
    logic [45:0] line;
    line = {35'h777, 8'h12, 3'd4};
    txn_request(3'd0, 1'b0, 32'h0000_1008);
    txn_request(3'd1, 1'b0, 32'h0000_2009);
    txn_request(3'd1, 1'b0, 32'h0000_3009);
    access_request(3'd0, line, 1'b1);
    probe_request(line, 1'b0, 32'h0000_5010);
    probe_request(line, 1'b0, 32'h0000_0010);
    probe_request(line, 1'b1, 32'h0000_0010);
    probe_request({35'h778, 8'h12, 3'd4}, 1'b1, 32'h0000_0010);
    txn_request(3'd1, 1'b1, 32'h0);
    txn_request(3'd0, 1'b1, 32'h0);
    clocks(20);
  endtask

  task automatic txn_request(input logic [2:0] thread, input bit commit, input logic [31:0] ts);
    int guard;
    @(negedge clk);
    txn_valid  = 1'b1;
    txn_thread = thread;
    txn_commit = commit;
    txn_ts     = ts;
    guard = 0;
    do begin
      @(negedge clk);
      if (++guard > LATE_LIMIT) begin
        fail("a begin or commit was not taken");
        break;
      end
    end while (handshake_cycle[P_TXN] != cycle - 1);
    txn_valid = 1'b0;
    clocks(10);
  endtask

  task automatic access_request(input logic [2:0] thread, input logic [45:0] line, input bit write);
    @(negedge clk);
    access0_valid  = 1'b1;
    access0_thread = thread;
    access0_addr   = line;
    access0_write  = write;
    do @(negedge clk); while (handshake_cycle[P_ACC0] != cycle - 1);
    access0_valid = 1'b0;
    clocks(12);
  endtask

  task automatic probe_request(input logic [45:0] line, input bit inv, input logic [31:0] ts);
    @(negedge clk);
    probe_valid = 1'b1;
    probe_addr  = line;
    probe_inv   = inv;
    probe_ts    = ts;
    do @(negedge clk); while (handshake_cycle[P_PROBE] != cycle - 1);
    probe_valid = 1'b0;
    clocks(10);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h054, 12'h058, 12'h100, 12'hFFC, 12'h001,
                                  12'h042};
    logic [11:0] read_only [13];
    start_up();

    // Reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONTROL, 32'h4);
    apb_expect(REG_THREAD_STATE, 32'h0);
    apb_expect(REG_PROMOTED, 32'h0);
    apb_expect(REG_MBIST_CONTROL, 32'h0);
    apb_expect(REG_MBIST_STATUS, 32'h0);
    for (int s = 0; s < 8; s++) begin
      apb_expect(REG_MBIST_FAIL_ADDR0 + 12'(4 * s), 32'h0);
    end
    check_counters();

    // CONTROL and its strobes
    apb_write(REG_CONTROL, 32'hFFFF_FFF5);
    apb_expect(REG_CONTROL, 32'h5);
    apb_write(REG_CONTROL, 32'h0000_000A, 4'b1110);
    apb_expect(REG_CONTROL, 32'h5);
    apb_write(REG_CONTROL, 32'h0000_000A, 4'b0001);
    apb_expect(REG_CONTROL, 32'hA);
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h1);
    apb_write(REG_CONTROL, 32'h2);

    // Read-only registers refuse writes and keep their values
    read_only = '{REG_ID, REG_THREAD_STATE, REG_PROMOTED, REG_MBIST_STATUS,
                  REG_MBIST_FAIL_ADDR0, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038,
                  12'h03C, REG_ID};
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_MBIST_STATUS, 32'h0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'h1, 4'hF, 1'b1);
      apb_read(unmapped[i], data, 1'b1);
      if (data != 0) begin
        fail($sformatf("unmapped %h reads %h", unmapped[i], data));
      end
    end
    apb_expect(REG_CONTROL, 32'h2);

    // MBIST_CONTROL without bit 0 or strobe 0 starts nothing
    apb_write(REG_MBIST_CONTROL, 32'h2);
    apb_write(REG_MBIST_CONTROL, 32'h1, 4'b1110);
    clocks(40);
    apb_expect(REG_MBIST_STATUS, 32'h0);

    // Counters count events and clear on any write
    make_events();
    apb_expect(REG_THREAD_STATE, 32'h0000_000F);
    check_counters();
    if (count_commit != 1 || count_abort != 1 || count_probe != 4 || count_protocol_error != 1) begin
      fail($sformatf("event counts %0d %0d %0d %0d", count_commit, count_abort, count_probe,
                     count_protocol_error));
    end
    apb_write(REG_COMMIT_COUNT, 32'h0, 4'h0);
    apb_write(REG_ABORT_COUNT, 32'h1234);
    apb_write(REG_PROBE_COUNT, 32'hFFFF_FFFF, 4'b0001);
    apb_write(REG_PROBE_CONFLICT_COUNT, 32'h0);
    apb_write(REG_PROTOCOL_ERROR_COUNT, 32'h5);
    count_commit         = 0;
    count_abort          = 0;
    count_probe          = 0;
    count_probe_conflict = 0;
    count_protocol_error = 0;
    check_counters();
    make_events();
    clocks(1300);
    check_counters();
    apb_expect(REG_THREAD_STATE, 32'h0);
    apb_expect(REG_PROMOTED, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // TAP, MBIST
  // --------------------------------------------------------------------------

  task automatic run_tap();
    logic [3:0]   captured;
    logic [127:0] out;
    logic [103:0] status;
    logic [31:0]  data;

    start_up();
    tap_idcode_from_reset();

    // IDCODE is selected in Test-Logic-Reset
    tap_moves(8'b11111, 5);
    tap_moves(8'b0, 1);
    tap_data(32, '0, out);
    if (out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", out[31:0]));
    end

    tap_scan_with_pauses();

    // BYPASS and an unused code
    tap_instruction(IR_BYPASS, captured);
    tap_data(16, 128'h0000_B5A3, out);
    if (out[15:0] != 16'h6B46) begin
      fail($sformatf("BYPASS shifted out %h", out[15:0]));
    end
    tap_instruction(4'b0110, captured);
    tap_data(8, 128'hC3, out);
    if (out[7:0] != 8'h86) begin
      fail($sformatf("an unused instruction shifted out %h", out[7:0]));
    end

    // A start is refused while a thread is active
    txn_request(3'd4, 1'b0, 32'h0000_4008);
    tap_mbist_start();
    clocks(60);
    tap_status(status);
    if (!status[STATUS_REFUSED] || status[STATUS_RUNNING] || status[STATUS_DONE]) begin
      fail($sformatf("TAP status %h after a refused start", status[31:0]));
    end
    apb_expect(REG_MBIST_STATUS, 32'h8000_0000);
    txn_request(3'd4, 1'b1, 32'h0);
    clocks(1300);

    // A run on all sixteen SRAMs with a stuck bit in one
    fault_slice   = 5;
    fault_sram_a  = 1'b1;
    fault_address = 8'h37;
    fault_bit     = 1;
    tap_mbist_start();
    mbist_wait_run();
    tap_status(status);
    check_mbist_status(status, 32'h2000_0800, 5, 9'h137);
    apb_expect(REG_MBIST_STATUS, 32'h2000_0800);
    apb_expect(REG_MBIST_FAIL_ADDR0 + 12'd20, 32'h137);
    apb_expect(REG_MBIST_FAIL_ADDR0, 32'h0);

    // A second run clears the result of the first
    fault_slice = 2;
    fault_sram_a = 1'b0;
    fault_address = 8'hC8;
    tap_mbist_start();
    mbist_wait_run();
    tap_status(status);
    check_mbist_status(status, 32'h2000_0010, 2, 9'h0C8);
    fault_slice = 8;

    // Coupling faults in all sixteen SRAMs, found in the descending elements
    couple_enable = 1'b1;
    tap_mbist_start();
    mbist_wait_run();
    couple_enable = 1'b0;
    // Each capture is a copy that the clk domain refreshes, so it is read at
    // several phases of tck against clk.
    tap_status(status);
    check_coupling_status(status);
    for (int read = 1; read < 8; read++) begin
      logic [127:0] out;
      clocks(read);
      tap_data(104, '0, out);
      check_coupling_status(out[103:0]);
    end

    // The copy is handed over by its toggles, so any slower TCK reads the same
    for (int step = 1; step <= 8; step++) begin
      logic [127:0] out;
      tck_half_ns = 10.0 + 0.125 * step;
      tap_data(104, '0, out);
      check_coupling_status(out[103:0]);
    end
    tck_half_ns = 10.0;

    for (int s = 0; s < 8; s++) begin
      apb_expect(REG_MBIST_FAIL_ADDR0 + 12'(4 * s), 32'h100 | couple_victim(s, 1'b1));
    end

    // A clean run, a start during it, and the first access after it finds nothing
    apb_write(REG_MBIST_CONTROL, 32'h1);
    fork
      mbist_wait_run();
      begin
        clocks(200);
        tap_mbist_start();
      end
    join
    tap_status(status);
    if (status[31:0] != 32'hA000_0000) begin
      fail($sformatf("TAP status %h after a run with a start during it", status[31:0]));
    end
    apb_expect(REG_MBIST_STATUS, 32'hA000_0000);
    first_requests_after_reset();

    // rst_n during a run ends it, and the TAP shows INTERRUPTED
    clocks(1300);
    tap_mbist_start();
    clocks(300);
    core_reset(8);
    wait_ports(INIT_LIMIT);
    tap_status(status);
    if (!status[STATUS_INTERRUPTED] || status[STATUS_RUNNING]) begin
      fail($sformatf("TAP status %h after rst_n in a run", status[31:0]));
    end
    apb_read(REG_MBIST_STATUS, data);
    if (data != 0) begin
      fail($sformatf("MBIST_STATUS %h after rst_n", data));
    end
    tap_reset();
    tap_status(status);
    if (status[STATUS_INTERRUPTED]) begin
      fail("INTERRUPTED survived trst_n");
    end
  endtask

  // --------------------------------------------------------------------------
  // TAP start sent while rst_n is low
  // --------------------------------------------------------------------------

  localparam logic [31:0] STATUS_INTERRUPTED_ALONE = 32'h1000_0000;

  // The first BITS bits of the status register, the rest read as 0
  task automatic tap_status_bits(input int bits, output logic [103:0] status);
    logic [3:0]   captured;
    logic [127:0] out;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(bits, '0, out);
    status = out[103:0];
  endtask

  // From Run-Test/Idle, shifts a 1 into the start register and returns on the
  // rising tck edge that enters Update-DR
  task automatic tap_start_to_update();
    bit unused;
    tap_moves(8'b0010, 4);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
  endtask

  // With SPACING 0 or more, rst_n falls before the start's Update-DR and rises
  // SPACING clk cycles after the clk cycle of that Update-DR. With SPACING -1,
  // rst_n falls in the clk cycle after the Update-DR and stays low for 30 ns.
  // The start is dropped, and only INTERRUPTED shows it. For SETTLE cycles
  // after the ports rise, the access ports must stay high, as a start taken
  // late would lower them.
  task automatic start_in_reset(input int spacing, input real tck_half, input int bits,
                                input int settle);
    logic [3:0]   captured;
    logic [31:0]  data;
    logic [103:0] status;
    logic [103:0] mask;
    bit           unused;
    bit           fell;
    bit           dropped;
    string        when;

    when = spacing < 0 ? "rst_n for 30 ns after Update-DR"
                       : $sformatf("rst_n released %0d clk cycles after Update-DR", spacing);
    tck_half_ns = tck_half;
    tap_reset();
    tap_instruction(IR_MBIST_START, captured);
    if (spacing >= 0) begin
      @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
    end
    tap_start_to_update();
    fork
      tap_step(1'b0, 1'b0, unused);
      begin
        if (spacing >= 0) begin
          repeat (spacing) @(posedge clk);
        end else begin
          @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b0;
          #30.0;
        end
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join
    tck_half_ns = 10.0;

    wait_ports(INIT_LIMIT);
    fell = 1'b0;
    repeat (settle) begin
      @(negedge clk);
      fell |= !access0_ready;
    end
    apb_read(REG_MBIST_STATUS, data);
    tap_status_bits(bits, status);
    mask = bits >= 104 ? '1 : (104'd1 << bits) - 1;
    dropped = !fell && data == 0 && (status & mask) == 104'(STATUS_INTERRUPTED_ALONE);
    if (trace || !dropped) begin
      $display("start sent in reset, %s: MBIST_STATUS %h, TAP status %h, access ports %s", when, data,
               status[31:0], fell ? "fell" : "high");
    end
    if (!dropped) begin
      fail($sformatf("a start sent in reset was not dropped (%s)", when));
    end
  endtask

  task automatic run_tap_start_reset();
    logic [103:0] status;

    start_up();
    start_in_reset(-1, 10.0, 104, 20);

    // TCK at 5 MHz, where a late start would cross after the zero initialization
    start_in_reset(0, 100.0, 32, 3000);

    for (int spacing = 0; spacing <= 40; spacing++) begin
      start_in_reset(spacing, 10.0, 32, 20);
    end

    // A start sent with rst_n high still runs, and clears INTERRUPTED
    tap_mbist_start();
    mbist_wait_run();
    tap_status(status);
    check_mbist_status(status, 32'h2000_0000, 8, 9'h0);
    apb_expect(REG_MBIST_STATUS, 32'h2000_0000);
  endtask

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // Flops power up at any value. All three resets fall together for 21 ns,
  // over exactly one rising tck edge. trst_n rises 1 ns before the next edge,
  // then presetn and rst_n, each up to 8 ns after the one before. Nothing has
  // crossed and no run was shown, so the TAP status reads 0.
  task automatic run_power_up();
    real          preset_delay;
    real          core_delay;
    logic [103:0] status;

    traffic_reset();
    preset_delay = real'($urandom_range(0, 8000)) / 1000.0;
    core_delay   = real'($urandom_range(0, 8000)) / 1000.0;
    #(8.0 - $realtime);
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #21.0;
    trst_n = 1'b1;
    #(preset_delay);
    presetn = 1'b1;
    #(core_delay);
    rst_n = 1'b1;
    $display("power-up: presetn %0.3f ns and rst_n %0.3f ns after trst_n", preset_delay,
             preset_delay + core_delay);

    wait_ports(INIT_LIMIT);
    tap_status(status);
    if (status != '0) begin
      fail($sformatf("TAP MBIST status %h after power-up", status));
    end
    apb_expect(REG_MBIST_STATUS, 32'h0);
  endtask

  task automatic check_coupling_status(input logic [103:0] status);
    if (status[31:0] != 32'h2000_FFFF) begin
      fail($sformatf("TAP MBIST status %h after coupling faults", status[31:0]));
    end
    for (int s = 0; s < 8; s++) begin
      logic [8:0] field;
      field = status[32 + 9 * s +: 9];
      if (field != 9'(32'h100 | couple_victim(s, 1'b1))) begin
        fail($sformatf("TAP failing address of slice %0d is %h after coupling faults", s, field));
      end
    end
  endtask

  task automatic check_mbist_status(input logic [103:0] status, input logic [31:0] expected,
                                    input int slice, input logic [8:0] address);
    if (status[31:0] != expected) begin
      fail($sformatf("TAP MBIST status %h, expected %h", status[31:0], expected));
    end
    for (int s = 0; s < 8; s++) begin
      logic [8:0] field;
      field = status[32 + 9 * s +: 9];
      if (field != (s == slice ? address : 9'h0)) begin
        fail($sformatf("TAP failing address of slice %0d is %h", s, field));
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #1;
    case (test_name)
      "workload":         run_workload();
      "throughput":       run_throughput();
      "idle":             run_idle();
      "conflict":         run_directed("conflict");
      "evict":            run_directed("evict");
      "sweep":            run_directed("sweep");
      "cases":            run_directed("cases");
      "reset":            run_reset();
      "apb":              run_apb();
      "tap":              run_tap();
      "tap_start_reset":  run_tap_start_reset();
      "power_up":         run_power_up();
      "sweep_throughput": run_sweep_throughput();
      // Expected to fail: each stream comparison meets one wrong expectation
      "stream_bad":       run_directed("stream_bad");
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    int unsigned limit;
    #1;
    case (test_name)
      "workload", "throughput": limit = 40_000;
      "sweep_throughput":       limit = 45_000;
      default:                  limit = 200_000;
    endcase
    while (cycle < limit) begin
      @(negedge clk);
    end
    fail($sformatf("watchdog: run %s did not end in %0d cycles", test_name, limit));
    finish_run();
  end

  task automatic finish_run();
    clocks(10);
    if (probes_in_flight.size() != 0) begin
      fail("probes still without a response at the end");
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
