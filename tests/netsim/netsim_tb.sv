// ============================================================================
// netsim_tb.sv  Scan flush and MBIST sequences on the unit netlist
// ============================================================================

module netsim_tb;

  localparam int CHAINS       = 68;
  localparam int CYCLE_LIMIT  = 50000;
  localparam int STREAM_BITS  = 4096;
  localparam int DATA_BITS    = 128;
  localparam int SLICES       = 8;
  localparam int APB_TIMEOUT  = 64;

  // Clock periods in ns
  localparam real CLK_HALF_SHIFT = 5.0;
  localparam real CLK_HALF       = 0.588;
  localparam real PCLK_HALF      = 5.0;
  localparam real TCK_HALF       = 10.0;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n;
  logic              probe_valid;
  logic              probe_ready;
  logic [45:0]       probe_addr;
  logic              probe_inv;
  logic [31:0]       probe_ts;
  logic              probe_resp_valid;
  logic              probe_resp_conflict;
  logic              access0_valid;
  logic              access0_ready;
  logic [45:0]       access0_addr;
  logic [2:0]        access0_thread;
  logic              access0_write;
  logic              access1_valid;
  logic              access1_ready;
  logic [45:0]       access1_addr;
  logic [2:0]        access1_thread;
  logic              access1_write;
  logic              txn_valid;
  logic              txn_ready;
  logic [2:0]        txn_thread;
  logic              txn_commit;
  logic [31:0]       txn_ts;
  logic [7:0]        txn_busy;
  logic [7:0]        txn_promoted;
  logic [7:0]        abort_vector;
  logic [15:0]       abort_cause;
  logic              pclk;
  logic              presetn;
  logic              psel;
  logic              penable;
  logic              pwrite;
  logic [11:0]       paddr;
  logic [31:0]       pwdata;
  logic [3:0]        pstrb;
  logic [2:0]        pprot;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              tck = 1'b0;
  logic              trst_n;
  logic              tms;
  logic              tdi;
  logic              tdo;
  logic              tdo_en;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  tcu u_unit (.*);

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  // In shift mode pclk runs in phase with clk
  real  clk_half = CLK_HALF_SHIFT;
  logic pclk_free = 1'b0;
  logic pclk_follows_clk = 1'b1;
  int   cycles = 0;
  int   tck_cycles = 0;
  int   errors = 0;

  always #(clk_half) clk = !clk;
  always #(PCLK_HALF) pclk_free = !pclk_free;
  always #(TCK_HALF) tck = !tck;

  assign pclk = pclk_follows_clk ? clk : pclk_free;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles == CYCLE_LIMIT) begin
      $display("NETSIM ERROR run passed %0d clk cycles", CYCLE_LIMIT);
      $display("NETSIM FAIL");
      $fatal(1, "cycle limit");
    end
  end

  always @(posedge tck) begin
    tck_cycles <= tck_cycles + 1;
  end

  // ==========================================================================
  // Chain map and SRAM fault
  // ==========================================================================

  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  // The chain records give each chain's flop count and polarity. The latch
  // and the flop order are read only by the tester.
  task automatic read_chain_map();
    string path;
    string line;
    string kind;
    string scan_in_port;
    string scan_out_port;
    int    file;
    int    index;
    int    flops;
    int    inverted;
    int    rows;

    if (!$value$plusargs("chain_map=%s", path)) begin
      $fatal(1, "NETSIM ERROR no +chain_map=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "NETSIM ERROR cannot open chain map %s", path);
    end
    rows    = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", kind) != 1 || kind != "chain") begin
        continue;
      end
      if ($sscanf(line, "%s %d %s %s %d %d", kind, index, scan_in_port, scan_out_port, flops, inverted) != 6
          || index < 0 || index >= CHAINS || flops < 1 || flops > STREAM_BITS / 4 || inverted > 1
          || scan_in_port != $sformatf("scan_in[%0d]", index) || scan_out_port != $sformatf("scan_out[%0d]", index)) begin
        $fatal(1, "NETSIM ERROR bad chain record in %s: %s", path, line);
      end
      if (length[index] != 0) begin
        $fatal(1, "NETSIM ERROR chain map %s gives chain %0d twice", path, index);
      end
      length[index] = flops;
      invert[index] = inverted;
      longest       = flops > longest ? flops : longest;
      rows++;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "NETSIM ERROR chain map %s has no record for chain %0d", path, c);
      end
    end
    if (rows != CHAINS) begin
      $fatal(1, "NETSIM ERROR chain map %s has %0d chain records", path, rows);
    end
  endtask

  // A stuck fault makes one bit of one word read as 1 in one SRAM. A
  // coupling fault goes into every SRAM at its own address, so that each
  // run and each failing address shows through the TAP.
  task automatic arm_fault();
    int value;

    if ($test$plusargs("couple_fault")) begin
      tcu_tb_pkg::couple_enable = 1'b1;
      $display("NETSIM coupling fault injected in every SRAM");
    end

    if ($value$plusargs("fault_slice=%d", value)) begin
      tcu_tb_pkg::fault_slice = value;
      if ($value$plusargs("fault_sram_a=%d", value)) tcu_tb_pkg::fault_sram_a = value[0];
      if ($value$plusargs("fault_address=%h", value)) tcu_tb_pkg::fault_address = value;
      if ($value$plusargs("fault_bit=%d", value)) tcu_tb_pkg::fault_bit = value;
      $display("NETSIM fault injected: slice %0d SRAM %s address 0x%02h bit %0d",
               tcu_tb_pkg::fault_slice, tcu_tb_pkg::fault_sram_a ? "A" : "P",
               tcu_tb_pkg::fault_address, tcu_tb_pkg::fault_bit);
    end
  endtask

  // ==========================================================================
  // Scan flush
  // ==========================================================================

  bit stream [CHAINS][STREAM_BITS];
  bit seen   [CHAINS][STREAM_BITS];
  int segment;
  int shifts;

  // Each chain gets its own pseudo-random bits, then zeros, then ones, each
  // segment longer than the longest chain, so every flop holds both values.
  // The random part comes first, so that a wrong length or a cross-wired
  // chain shows at any delay up to two segments.
  task automatic fill_streams();
    logic [31:0] state;

    segment = longest + 8;
    shifts  = 3 * segment;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int n = 0; n < shifts; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[c][n] = n < segment ? state[0] : n >= 2 * segment;
      end
    end
  endtask

  // True when scan_out of chain c carries the input of chain source after
  // delay cycles with the given polarity. The comparison runs from the last
  // sample back, so that a wrong guess fails in the random part at once.
  function automatic bit carries(int c, int source, int delay, bit polarity);
    for (int n = shifts; n >= delay; n--) begin
      if (seen[c][n] != (stream[source][n - delay] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Scan_in is driven and scan_out sampled while clk is low, so bit n of a
  // chain of L cycles leaves in sample n + L.
  task automatic scan_flush();
    int failed [$];
    int wrong;
    int first;
    bit found;

    fill_streams();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int n = 0; n <= shifts; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
        scan_in[c] = n < shifts ? stream[c][n] : 1'b0;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      wrong = 0;
      first = -1;
      for (int n = length[c]; n <= shifts; n++) begin
        if (seen[c][n] != (stream[c][n - length[c]] ^ invert[c][0])) begin
          wrong++;
          first = first < 0 ? n : first;
        end
      end
      if (wrong == 0) begin
        $display("NETSIM chain %0d PASS length %0d inverted %0d, %0d bits compared",
                 c, length[c], invert[c], shifts + 1 - length[c]);
      end else begin
        $display("NETSIM ERROR chain %0d FAIL length %0d inverted %0d: %0d of %0d bits wrong, first in shift %0d",
                 c, length[c], invert[c], wrong, shifts + 1 - length[c], first);
        failed.push_back(c);
        errors++;
      end
    end

    // Which input each failing output carries, for the report
    foreach (failed[i]) begin
      found = 1'b0;
      for (int source = 0; source < CHAINS && !found; source++) begin
        for (int delay = 1; delay <= 2 * segment && !found; delay++) begin
          for (int polarity = 0; polarity < 2 && !found; polarity++) begin
            if (carries(failed[i], source, delay, polarity[0])) begin
              $display("NETSIM chain %0d output carries scan_in[%0d] after %0d cycles, inverted %0d",
                       failed[i], source, delay, polarity);
              found = 1'b1;
            end
          end
        end
      end
      if (!found) begin
        $display("NETSIM chain %0d output carries no scan input within %0d cycles", failed[i], 2 * segment);
      end
    end
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  // TMS and TDI change on the falling edge, and TDO is sampled on the rising
  // edge that shifts.
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // A shifting step must find tdo driven
  task automatic tap_shift(input bit mode_select, input bit data_in, output bit data_out);
    tap_step(mode_select, data_in, data_out);
    if (!tdo_en) begin
      $display("NETSIM ERROR tdo_en low in a shift state at tck cycle %0d", tck_cycles);
      errors++;
    end
  endtask

  task automatic tap_reset(input int count);
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    repeat (count) @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic tap_idle(input int count);
    bit unused;

    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle while clk counts
  task automatic tap_idle_clk(input int count);
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    repeat (count) @(posedge clk);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int bits, input logic [DATA_BITS-1:0] data_in,
                          output logic [DATA_BITS-1:0] data_out);
    bit unused;

    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) begin
      tap_shift(i == bits - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error);
    int waited;

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data_in : '0;
    pstrb   = write ? 4'hF : 4'h0;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < APB_TIMEOUT);
    data_out = prdata;
    error    = pslverr || !pready;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pstrb   = 4'h0;
  endtask

  // ==========================================================================
  // MBIST sequences
  // ==========================================================================

  logic [DATA_BITS-1:0] captured;
  string                captured_register;
  bit                   captured_good;
  bit                   sram_seen   [SLICES][2];
  bit                   sram_failed [SLICES][2];
  bit                   sram_good   [SLICES][2];
  bit                   sram_result [SLICES][2];

  function automatic logic [DATA_BITS-1:0] field(int lsb, int width);
    return (captured >> lsb) & ((DATA_BITS'(1) << width) - 1);
  endfunction

  task automatic check_expect(string port, string name, int lsb, int width, logic [DATA_BITS-1:0] value);
    if (field(lsb, width) != value) begin
      $display("NETSIM ERROR %s %s %s [%0d:%0d] reads 0x%0h, expected 0x%0h",
               port, captured_register, name, lsb + width - 1, lsb, field(lsb, width), value);
      captured_good = 1'b0;
      errors++;
    end
  endtask

  // A PASS needs the register's other fields as expected, DONE above all
  task automatic record_sram(int slice, bit sram_a, int position);
    sram_seen[slice][sram_a]   = 1'b1;
    sram_failed[slice][sram_a] = captured[position];
    sram_good[slice][sram_a]   = captured_good;
  endtask

  // The failing address names the SRAM in its top bit
  task automatic check_address(string port, int slice, int lsb, int width);
    logic [DATA_BITS-1:0] address;
    bit                   failed;

    address = field(lsb, width);
    failed  = 1'b0;
    for (int sram = 0; sram < 2; sram++) begin
      sram_result[slice][sram] = sram_seen[slice][sram];
      if (!sram_seen[slice][sram]) begin
        $display("NETSIM ERROR %s sequence reads the failing address of slice %0d before the FAIL bit of SRAM %s",
                 port, slice, sram ? "A" : "P");
        errors++;
      end else if (sram_failed[slice][sram]) begin
        $display("NETSIM ERROR %s MBIST slice %0d SRAM %s FAIL, first failing read of the slice: SRAM %s, address 0x%0h",
                 port, slice, sram ? "A" : "P", address[width-1] ? "A" : "P",
                 address & ((DATA_BITS'(1) << (width - 1)) - 1));
        failed = 1'b1;
        errors++;
      end else if (sram_good[slice][sram]) begin
        $display("NETSIM %s MBIST slice %0d SRAM %s PASS", port, slice, sram ? "A" : "P");
      end
    end
    if (!failed && address != '0) begin
      $display("NETSIM ERROR %s MBIST slice %0d has failing address 0x%0h without a failure", port, slice, address);
      errors++;
    end
  endtask

  function automatic int words(string line);
    int  count;
    bit  blank;
    byte character;

    count = 0;
    blank = 1'b1;
    for (int i = 0; i < line.len(); i++) begin
      character = line[i];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        blank = 1'b1;
      end else if (blank) begin
        blank = 1'b0;
        count++;
      end
    end
    return count;
  endfunction

  // One command a line, fields separated by blanks, and # starts a comment
  // line. Every field of a command must be there and no more.
  task automatic run_sequence(string port);
    string                path;
    string                line;
    string                command;
    string                name;
    string                unit;
    int                   file;
    int                   number;
    int                   count;
    int                   bits;
    int                   lsb;
    int                   width;
    int                   tries;
    int                   reads;
    bit                   good;
    bit                   error;
    logic [DATA_BITS-1:0] value;
    logic [DATA_BITS-1:0] address;
    logic [31:0]          data;

    if (port == "TAP" ? !$value$plusargs("tap_sequence=%s", path) : !$value$plusargs("apb_sequence=%s", path)) begin
      $fatal(1, "NETSIM ERROR no +%s_sequence=FILE", port == "TAP" ? "tap" : "apb");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "NETSIM ERROR cannot open %s sequence %s", port, path);
    end
    for (int s = 0; s < SLICES; s++) begin
      sram_seen[s]   = '{2{1'b0}};
      sram_result[s] = '{2{1'b0}};
    end
    captured      = '0;
    captured_good = 1'b0;
    number        = 0;

    while ($fgets(line, file) > 0) begin
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#") begin
        continue;
      end
      good = 1'b0;

      case (command)
        "reset": begin
          good = port == "TAP" && words(line) == 3 && $sscanf(line, "%s %d %s", command, count, unit) == 3
                 && unit == "tck" && count > 0;
          if (good) begin
            tap_reset(count);
          end
        end

        "idle": begin
          good = words(line) == 3 && $sscanf(line, "%s %d %s", command, count, unit) == 3 && count > 0
                 && (unit == "clk" || unit == (port == "TAP" ? "tck" : "pclk"));
          if (good && unit == "clk") begin
            if (port == "TAP") begin
              tap_idle_clk(count);
            end else begin
              repeat (count) @(posedge clk);
            end
          end else if (good && unit == "tck") begin
            tap_idle(count);
          end else if (good) begin
            repeat (count) @(posedge pclk);
          end
        end

        "ir", "dr": begin
          good = port == "TAP" && words(line) == 4 && $sscanf(line, "%s %s %d %h", command, name, bits, value) == 4
                 && bits > 0 && bits <= DATA_BITS;
          if (good) begin
            tap_scan(command == "ir", bits, value, captured);
            captured_register = command == "ir" ? "instruction register" : name;
            captured_good     = 1'b1;
            if (command == "dr") begin
              $display("NETSIM TAP %s 0x%0h in clk cycle %0d", name, captured, cycles);
            end
          end
        end

        "read", "write": begin
          good = port == "APB"
                 && (command == "read" ? words(line) == 3 && $sscanf(line, "%s %s %h", command, name, address) == 3
                                       : words(line) == 4 && $sscanf(line, "%s %s %h %h", command, name, address, value) == 4);
          if (good) begin
            apb_transfer(command == "write", 12'(address), 32'(value), data, error);
            captured          = DATA_BITS'(data);
            captured_register = name;
            captured_good     = !error;
            if (error) begin
              $display("NETSIM ERROR APB %s %s at 0x%03h ends with pslverr or no pready", command, name, 12'(address));
              errors++;
            end else if (command == "read") begin
              $display("NETSIM APB %s 0x%08h in clk cycle %0d", name, data, cycles);
            end else begin
              $display("NETSIM APB %s written 0x%08h in clk cycle %0d", name, 32'(value), cycles);
            end
          end
        end

        // The TAP's poll gives the register length where APB's gives the address
        "poll": begin
          if (port == "TAP") begin
            good = words(line) == 8 && $sscanf(line, "%s %s %d %d %h %d %d %s",
                                               command, name, address, lsb, value, tries, count, unit) == 8;
          end else begin
            good = words(line) == 8 && $sscanf(line, "%s %s %h %d %h %d %d %s",
                                               command, name, address, lsb, value, tries, count, unit) == 8;
          end
          good = good && lsb >= 0 && lsb < DATA_BITS && tries > 0 && count > 0
                 && unit == (port == "TAP" ? "tck" : "pclk") && (port == "APB" || address <= DATA_BITS);
          reads = 0;
          while (good && reads < tries && (reads == 0 || captured[lsb] != value[0])) begin
            if (reads > 0) begin
              if (port == "TAP") begin
                tap_idle(count);
              end else begin
                repeat (count) @(posedge pclk);
              end
            end
            if (port == "TAP") begin
              tap_scan(1'b0, int'(address), '0, captured);
              error = 1'b0;
            end else begin
              apb_transfer(1'b0, 12'(address), '0, data, error);
              captured = DATA_BITS'(data);
            end
            captured_register = name;
            captured_good     = !error;
            if (error) begin
              $display("NETSIM ERROR APB poll of %s ends with pslverr or no pready", name);
              errors++;
            end
            reads++;
          end
          if (good) begin
            $display("NETSIM %s %s 0x%0h after %0d reads, in clk cycle %0d", port, name, captured, reads, cycles);
          end
        end

        "expect": begin
          good = words(line) == 5 && $sscanf(line, "%s %s %d %d %h", command, name, lsb, width, value) == 5
                 && lsb >= 0 && width > 0 && lsb + width <= DATA_BITS;
          if (good) begin
            check_expect(port, name, lsb, width, value);
          end
        end

        "sram": begin
          good = words(line) == 4 && $sscanf(line, "%s %d %s %d", command, count, unit, lsb) == 4
                 && count >= 0 && count < SLICES && (unit == "P" || unit == "A") && lsb >= 0 && lsb < DATA_BITS;
          if (good) begin
            record_sram(count, unit == "A", lsb);
          end
        end

        "address": begin
          good = words(line) == 4 && $sscanf(line, "%s %d %d %d", command, count, lsb, width) == 4
                 && count >= 0 && count < SLICES && lsb >= 0 && width > 1 && lsb + width <= DATA_BITS;
          if (good) begin
            check_address(port, count, lsb, width);
          end
        end

        default: begin
        end
      endcase

      if (!good) begin
        $display("NETSIM ERROR %s sequence %s line %0d not understood: %s", port, path, number, line);
        $display("NETSIM FAIL");
        $fatal(1, "sequence line");
      end
    end
    $fclose(file);

    for (int s = 0; s < SLICES; s++) begin
      for (int sram = 0; sram < 2; sram++) begin
        if (!sram_result[s][sram]) begin
          $display("NETSIM ERROR %s sequence gives no result for slice %0d SRAM %s", port, s, sram ? "A" : "P");
          errors++;
        end
      end
    end
  endtask

  // Functional mode and all three resets
  task automatic functional_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    @(negedge clk);
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    clk_half         = CLK_HALF;
    pclk_follows_clk = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int scan_cycles;
  int tap_cycles;

  initial begin
    rst_n          = 1'b1;
    presetn        = 1'b1;
    trst_n         = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    probe_valid    = 1'b0;
    probe_addr     = '0;
    probe_inv      = 1'b0;
    probe_ts       = '0;
    access0_valid  = 1'b0;
    access0_addr   = '0;
    access0_thread = '0;
    access0_write  = 1'b0;
    access1_valid  = 1'b0;
    access1_addr   = '0;
    access1_thread = '0;
    access1_write  = 1'b0;
    txn_valid      = 1'b0;
    txn_thread     = '0;
    txn_commit     = 1'b0;
    txn_ts         = '0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = '0;
    pwdata         = '0;
    pstrb          = '0;
    pprot          = '0;

    read_chain_map();
    arm_fault();

    scan_flush();
    scan_cycles = cycles;

    functional_reset();
    run_sequence("TAP");
    tap_cycles = cycles - scan_cycles;
    run_sequence("APB");

    $display("NETSIM cycles: %0d clk in shift, %0d clk in the TAP sequence, %0d clk in the APB sequence, %0d in all (limit %0d), %0d tck",
             scan_cycles, tap_cycles, cycles - scan_cycles - tap_cycles, cycles, CYCLE_LIMIT, tck_cycles);
    if (errors == 0) begin
      $display("NETSIM PASS");
      $finish;
    end else begin
      $display("NETSIM FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
