// ============================================================================
// sweep_control.sv  Sweep start pulses and completion per thread
// ============================================================================

module sweep_control (
  input  logic           clk,
  input  logic           rst_n,

  // Thread events
  input  logic [7:0]     sweep_start,
  input  logic [7:0]     epoch,

  // Slices
  input  logic [7:0][7:0] sweep_done,
  output logic [7:0]     req_sweep,

  // Status
  output logic [7:0]     sweep_blocked,
  output logic [7:0]     sweep_pending
);

  logic [7:0]      running;
  logic [7:0]      running_epoch;
  logic [7:0]      queued;
  logic [7:0][7:0] finished;
  logic [7:0][7:0] finished_next;
  logic [7:0]      complete;
  logic [7:0]      issue;

  // Completion
  // finished[t][s] records that slice s has reported the running sweep of
  // thread t. The done pulses carry no epoch, so each thread has at most one
  // sweep in the slices, and a second one waits here until the first ends.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 8; s++) begin
        finished_next[t][s] = finished[t][s] || sweep_done[s][t];
      end
      complete[t] = running[t] && &finished_next[t];
      issue[t]    = (sweep_start[t] && (!running[t] || complete[t]))
                 || (queued[t] && complete[t]);
    end
  end

  // Sweep registers
  // A queued sweep is issued with the epoch shown in its pulse cycle. That is
  // still the epoch of its transaction, because a begin that would flip it
  // waits for the running sweep of the other epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 8'd0;
      running_epoch <= 8'd0;
      queued        <= 8'd0;
      finished      <= '0;
      req_sweep     <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (issue[t]) begin
          running[t]       <= 1'b1;
          running_epoch[t] <= epoch[t];
          finished[t]      <= 8'd0;
        end else begin
          running[t]       <= running[t] && !complete[t];
          finished[t]      <= finished_next[t];
        end

        if (sweep_start[t] && running[t] && !complete[t]) begin
          queued[t] <= 1'b1;
        end else if (complete[t]) begin
          queued[t] <= 1'b0;
        end
      end
      req_sweep <= issue;
    end
  end

  // Status
  // A begin flips its thread's epoch, so it must wait while a sweep of the
  // other epoch is still running.
  assign sweep_blocked = running & (running_epoch ^ epoch);
  assign sweep_pending = running | queued;

endmodule
