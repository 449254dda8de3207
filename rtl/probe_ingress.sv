// ============================================================================
// probe_ingress.sv  Probe port register, idle filter and slice decode
// ============================================================================

module probe_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Probe port
  input  logic        probe_valid,
  output logic        probe_ready,
  input  logic [45:0] probe_addr,
  input  logic        probe_inv,
  input  logic [31:0] probe_ts,

  // Thread and slice status
  input  logic        any_active,
  input  logic [7:0]  slice_hold,
  input  logic        access_wait,

  // P1 register
  output logic        accepted,
  output logic        forwarded,
  output logic [31:0] requester_ts,
  output logic [7:0]  req_probe_valid,
  output logic [42:0] req_probe_addr,
  output logic        req_probe_inv
);

  logic       handshake;
  logic       forward;
  logic [7:0] slice_select;
  logic       data_clk;

  // Idle filter
  // With no active thread every slice would answer no conflict, so the probe
  // stays at the top and only its response timing runs.
  assign handshake    = probe_valid && probe_ready;
  assign forward      = handshake && any_active;
  assign slice_select = 8'b1 << probe_addr[2:0];

  // Port ready and P1 valids
  // A slice's hold request frees its SRAM P slot for a buffered write. An
  // access still held here, for a credit or behind the other port's access to
  // its slice, would be overtaken by a later probe, since the in-flight match
  // finds only accesses inside the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_ready     <= 1'b0;
      accepted        <= 1'b0;
      forwarded       <= 1'b0;
      req_probe_valid <= 8'd0;
    end else begin
      probe_ready     <= !(|slice_hold) && !access_wait;
      accepted        <= handshake;
      forwarded       <= forward;
      req_probe_valid <= forward ? slice_select : 8'd0;
    end
  end

  // P1 data, clocked only for forwarded probes
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_probe_addr <= probe_addr[45:3];
    req_probe_inv  <= probe_inv;
    requester_ts   <= probe_ts;
  end

endmodule
