// ============================================================================
// scan_small_broken.v  Small chains with one flop held out of shift
// ============================================================================

module scan_broken_part (clk, scan_en, test_mode, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;

  wire test_enable;
  wire gated_clk;
  wire [4:0] qn;
  wire link;
  wire flip;

  OR2x2_ASAP7_75t_R u_test (.A(scan_en), .B(test_mode), .Y(test_enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(test_enable), .GCLK(gated_clk));

  // chain 0: three flops, a buffer and an inverter between them
  SDFHx1_ASAP7_75t_R r0 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  BUFx2_ASAP7_75t_R u_buf (.A(qn[0]), .Y(link));
  // scan enable tied low: the chain is stitched but does not shift
  SDFHx1_ASAP7_75t_L r1 (.CLK(gated_clk), .D(d), .SE(1'b0), .SI(link), .QN(qn[1]));
  INVx1_ASAP7_75t_R u_inv (.A(qn[1]), .Y(flip));
  SDFHx2_ASAP7_75t_SL r2 (.CLK(clk), .D(qn[1]), .SE(scan_en), .SI(flip), .QN(qn[2]));
  assign scan_out[0] = qn[2];

  // chain 1: two flops
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk), .D(qn[2]), .SE(scan_en), .SI(scan_in[1]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_R r4 (.CLK(gated_clk), .D(qn[3]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  assign scan_out[1] = qn[4];

  INVx1_ASAP7_75t_R u_out (.A(qn[4]), .Y(q));
endmodule

module scan_broken_top (clk, rst_n, scan_en, test_mode, scan_in, scan_out, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [1:0] d;
  output [1:0] q;

  wire [2:0] qn;
  wire sync_qn;

  // chain 0 at the top
  SDFHx1_ASAP7_75t_R t0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R t1 (.CLK(clk), .D(qn[0]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  BUFx2_ASAP7_75t_R u_port (.A(qn[1]), .Y(scan_out[0]));

  // synchronizer, off the chains
  DFFASRHQNx1_ASAP7_75t_R u_rst_sync_stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(sync_qn));

  // chains 1 and 2 run through the block
  scan_broken_part u_part0 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[2:1]),
                           .scan_out(scan_out[2:1]), .d(d[1]), .q(q[0]));

  // chain 3: one flop, so it inverts
  SDFHx1_ASAP7_75t_R t2 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(scan_in[3]), .QN(qn[2]));
  BUFx2_ASAP7_75t_R u_flip (.A(qn[2]), .Y(scan_out[3]));
  assign q[1] = sync_qn;
endmodule
