// ============================================================================
// wipe_slice_check.sv  Slice invariants of the signature wipe
// ============================================================================

module wipe_slice_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_n,
  input  logic [7:0] req_sweep,
  input  logic [7:0] req_mask,
  input  logic [7:0] wipe,
  input  logic       drained,
  input  logic [6:0] access_index0,
  input  logic [6:0] access_index1,
  input  logic [6:0] bank_bits
);

  wipe_contract #(
    .ASSUME (1'b1)
  ) u_contract (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_sweep (req_sweep),
    .req_mask  (req_mask)
  );

  // Reset until the first edge
  always_comb begin
    if (!u_contract.reset_seen) begin
      assume (!rst_n);
    end
  end

  // Wipe lasts one edge
  // A set wipe holds the drained flag low, so the root gate is open at the
  // next edge, which loads wipe again from req_sweep or the reset.
  always_comb begin
    assert (wipe == '0 || !drained);
    assert (reset_n == u_contract.reset_before[0]);
    assert ((wipe & ~(u_contract.sweep_before | {8{!u_contract.reset_before[1]}})) == '0);
  end

  // Access reads inside the banks
  always_comb begin
    assert (access_index0 < bank_bits);
    assert (access_index1 < bank_bits);
  end

  // Mask covers wipe
  always_comb begin
    if (u_contract.reset_seen) begin
      assert ((wipe & ~req_mask) == '0);
    end
  end

endmodule

bind tcu_slice wipe_slice_check u_wipe_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .reset_n       (reset_n),
  .req_sweep     (req_sweep),
  .req_mask      (req_mask),
  .wipe          (u_signatures.wipe),
  .drained       (rsp_drained),
  .access_index0 (7'(sig_access_index0)),
  .access_index1 (7'(sig_access_index1)),
  .bank_bits     (7'(BANK_BITS))
);
