// ============================================================================
// fakeram7_256x32.sv  Key SRAM simulation model
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];
  logic [31:0] flip;

  // Read errors are injected on the read port only, so that the stored word
  // stays intact and the error disappears when injection is switched off.
  assign flip = (sram_fault_pkg::key_flip_on && addr_in == sram_fault_pkg::key_flip_address) ? sram_fault_pkg::key_flip_mask : 32'd0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ flip;
    end else begin
      // output is undefined after a cycle without a read
      rd_out <= ~rd_out;
    end
  end

endmodule
