// ============================================================================
// access_ingress.sv  Access port registers, slice credits and arbitration
// ============================================================================

module access_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access ports
  input  logic [1:0]       port_valid,
  output logic             port_ready,
  input  logic [1:0][45:0] port_addr,
  input  logic [1:0][2:0]  port_thread,
  input  logic [1:0]       port_write,

  // Control
  input  logic             ports_enabled,
  input  logic [7:0]       slice_credit,

  // Slice requests
  output logic [7:0]       req_acc_valid,
  output logic [7:0][42:0] req_acc_addr,
  output logic [7:0][2:0]  req_acc_thread,
  output logic [7:0]       req_acc_write,

  // Status
  output logic [7:0]       thread_handshake,
  output logic [1:0]       accepted,
  output logic [1:0][2:0]  accepted_thread,
  output logic [7:0]       slice_next,
  output logic             credit_wait,
  output logic             empty
);

  logic [1:0]       handshake;
  logic [1:0][7:0]  arrival;
  logic [1:0][7:0]  pending;
  logic [1:0][7:0]  pending_next;
  logic [1:0]       send;
  logic [1:0][42:0] held_addr;
  logic [1:0][2:0]  held_thread;
  logic [1:0]       held_write;
  logic [1:0]       data_clk;
  logic [7:0][2:0]  credit;
  logic [7:0][2:0]  credit_next;
  logic [7:0]       credit_ok;
  logic [7:0]       credit_ok_next;
  logic [7:0]       collision_next;
  logic             stall_next;

  // Port handshakes
  always_comb begin
    thread_handshake = 8'd0;
    for (int p = 0; p < 2; p++) begin
      handshake[p] = port_valid[p] && port_ready;
      arrival[p]   = handshake[p] ? (8'b1 << port_addr[p][2:0]) : 8'd0;
      if (handshake[p]) begin
        thread_handshake[port_thread[p]] = 1'b1;
      end
    end
  end

  // Slice arbitration
  // Each port register holds one access as a one-hot slice vector. Port 0
  // goes first when both address one slice, and port 1 follows next cycle.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s] = credit[s] != 3'd0;
    end

    send[0] = |(pending[0] & credit_ok);
    send[1] = |(pending[1] & credit_ok & ~pending[0]);

    for (int s = 0; s < 8; s++) begin
      req_acc_valid[s]  = credit_ok[s] && (pending[0][s] || pending[1][s]);
      req_acc_addr[s]   = pending[0][s] ? held_addr[0] : held_addr[1];
      req_acc_thread[s] = pending[0][s] ? held_thread[0] : held_thread[1];
      req_acc_write[s]  = pending[0][s] ? held_write[0] : held_write[1];
    end
  end

  // Credits and next port contents
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_next[s]    = credit[s] - {2'd0, req_acc_valid[s]} + {2'd0, slice_credit[s]};
      credit_ok_next[s] = credit_next[s] != 3'd0;
    end

    for (int p = 0; p < 2; p++) begin
      pending_next[p] = arrival[p] | (send[p] ? 8'd0 : pending[p]);
    end

    slice_next = pending_next[0] | pending_next[1];
  end

  // Ready
  // The registered ready promises that both port registers empty in the cycle
  // it is high. It drops while a held access lacks a credit and for the one
  // cycle in which two accesses to one slice go out in turn.
  assign collision_next = pending_next[0] & pending_next[1];
  assign stall_next     = |(pending_next[0] & ~credit_ok_next)
                       || |(pending_next[1] & ~credit_ok_next)
                       || |collision_next;

  // Credit wait for the probe port
  // A probe taken in the next cycle reaches its slice one cycle later, and the
  // slice orders an access arriving in that same cycle after the probe. Every
  // access already taken must therefore be sent in the next cycle. This fails
  // when a held access has no credit, and after every same-slice pair, whose
  // second access is sent a cycle late whatever the credits.
  assign credit_wait = stall_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      pending    <= '0;
      accepted   <= 2'd0;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 3'd4;
      end
    end else begin
      port_ready <= ports_enabled && !stall_next;
      pending    <= pending_next;
      accepted   <= handshake;
      credit     <= credit_next;
    end
  end

  // Port data, loaded at the handshake
  for (genvar p = 0; p < 2; p++) begin : g_port
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (handshake[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[p])
    );

    logic [42:0] address;
    logic [2:0]  thread;
    logic        write;

    always_ff @(posedge data_clk[p]) begin
      address <= port_addr[p][45:3];
      thread  <= port_thread[p];
      write   <= port_write[p];
    end

    assign held_addr[p]   = address;
    assign held_thread[p] = thread;
    assign held_write[p]  = write;
  end

  assign accepted_thread = held_thread;
  assign empty           = ~|(pending[0] | pending[1]);

endmodule
