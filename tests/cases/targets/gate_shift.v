// ============================================================================
// gate_shift.v  Clock gate held open by its test enable
// ============================================================================
module gate_shift (
  input  clk,
  input  scan_en,
  input  enable,
  input  d,
  output q
);
  wire gated_clk;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(d), .QN(q));
endmodule
