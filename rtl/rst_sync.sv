// ============================================================================
// rst_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit's scan flops have no asynchronous reset, so the two stages are
  // placed as the kit's set/reset flop. Stage 1 is preset (QN high) and stage 2
  // is cleared (QN low) by the pin, which keeps the chain free of inverters.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (stage2_qn)
  );

  // test mode hands the domain to the pin
  assign rst_n = test_mode ? rst_n_async : stage2_qn;

endmodule
