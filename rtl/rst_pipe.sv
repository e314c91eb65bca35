// ============================================================================
// rst_pipe.sv  Core reset distribution, equal depth
// ============================================================================

module rst_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  // Assertion reaches the output on the first edge and release takes three.
  // One chain feeds every copy and every top unit, because synthesis would
  // merge identical chains anyway. The fan-out tree from the last stage is
  // built by the flow and has the whole cycle.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      rst_n  <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      rst_n  <= stage2;
    end
  end

endmodule
