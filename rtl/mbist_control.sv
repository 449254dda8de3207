// ============================================================================
// mbist_control.sv  MBIST start check, slice start pulse and status
// ============================================================================

module mbist_control (
  input  logic        clk,
  input  logic        rst_n,

  // Start requests
  input  logic        start_tap,
  input  logic        start_csr,
  input  logic        idle_ok,

  // Slice results
  input  logic [7:0]  mbist_done,
  input  logic [15:0] mbist_fail,
  // The failing addresses go from the slices straight to the readers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] mbist_fail_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // Control and status
  output logic        mbist_start,
  output logic        mbist_running,
  output logic        mbist_pending,
  output logic [31:0] mbist_status
);

  logic       request;
  logic       all_done;
  logic [2:0] check_count;
  logic       armed;
  logic       refused;
  logic       done;

  assign request  = start_tap || start_csr;
  assign all_done = &mbist_done;

  // Start check and run
  // A request first holds the ports for eight cycles, so that a begin or an
  // access accepted in the request cycle is seen by idle_ok before the
  // decision. The run ends only after the slices have cleared their done
  // flags once (armed), then reported done with initialization finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_pending <= 1'b0;
      check_count   <= 3'd0;
      mbist_start   <= 1'b0;
      mbist_running <= 1'b0;
      armed         <= 1'b0;
      refused       <= 1'b0;
      done          <= 1'b0;
    end else begin
      mbist_start <= 1'b0;

      if (mbist_pending) begin
        check_count <= check_count + 3'd1;
        if (check_count == 3'd7) begin
          mbist_pending <= 1'b0;
          if (idle_ok) begin
            mbist_start   <= 1'b1;
            mbist_running <= 1'b1;
            armed         <= 1'b0;
            refused       <= 1'b0;
            done          <= 1'b0;
          end else begin
            refused <= 1'b1;
          end
        end
      end else if (mbist_running) begin
        if (request) begin
          refused <= 1'b1;
        end
        if (!all_done) begin
          armed <= 1'b1;
        end
        if (armed && all_done && idle_ok) begin
          mbist_running <= 1'b0;
          done          <= 1'b1;
        end
      end else if (request) begin
        mbist_pending <= 1'b1;
      end
    end
  end

  // Status word
  // INTERRUPTED reads zero here, since rst_n clears every clk-domain record
  // of a run. The TAP side keeps its own copy across rst_n.
  assign mbist_status = {refused, mbist_pending || mbist_running, done, 1'b0, 12'd0, mbist_fail};

endmodule
