// ============================================================================
// fakeram_256x128.sv  Overwriting simulation model of the SRAM macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // Instance identity for fault injection
  int  own_slice;
  bit  own_sram_a;

  // Power-up contents: every way valid, all-ones tag, every bit and epoch
  // set, so that a lookup before zero initialization finds live bits.
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = '1;
    end
    rd_out = '1;
    identify();
  end

  // The slice number follows "g_slice[" in the instance path, and the copy
  // is named by u_sram_a or u_sram_p.
  task automatic identify();
    string path;
    int    length;

    path       = $sformatf("%m");
    length     = path.len();
    own_slice  = -1;
    own_sram_a = 1'b0;
    for (int i = 0; i + 8 < length; i++) begin
      if (path.substr(i, i + 7) == "g_slice[" && own_slice < 0) begin
        own_slice = path.getc(i + 8) - "0";
      end
      if (path.substr(i, i + 7) == "u_sram_a") begin
        own_sram_a = 1'b1;
      end
    end
  endtask

  function automatic logic [127:0] stored(input logic [7:0] address);
    logic [127:0] word;
    word = memory[address];
    if (own_slice == int'(tcu_tb_pkg::fault_slice) && own_sram_a == tcu_tb_pkg::fault_sram_a
        && address == 8'(tcu_tb_pkg::fault_address)) begin
      word[tcu_tb_pkg::fault_bit] = 1'b1;
    end
    return word;
  endfunction

  // Read and write
  // A write overwrites the whole word. The read port shows the old word after
  // an enabled edge. After an edge with ce_in low it shows the complement of
  // its last value, so that a design that uses a stale read sees every bit
  // flipped, since a two-state simulator has no unknown to show.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (tcu_tb_pkg::couple_enable && own_slice >= 0
            && 32'(addr_in) + 32'h40 == tcu_tb_pkg::couple_victim(own_slice, own_sram_a)
            && !memory[addr_in][tcu_tb_pkg::COUPLE_BIT] && wd_in[tcu_tb_pkg::COUPLE_BIT]) begin
          memory[addr_in + 8'h40][tcu_tb_pkg::COUPLE_BIT] <= 1'b0;
        end
      end
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
