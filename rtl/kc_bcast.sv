// ============================================================================
// kc_bcast.sv  Key-change broadcast pipeline to the copies
// ============================================================================

module kc_bcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             grant_valid,
  input  logic [45:0]      grant_data,
  input  logic             commit_issued,
  input  logic [2:0]       commit_core,

  output logic [7:0]       kcb_valid,
  output logic [7:0][45:0] kcb_data,
  output logic [7:0]       kcb_commit,
  output logic [7:0][2:0]  kcb_commit_core
);

  // --------------------------------------------------------------------------
  // Broadcast register, spine centre
  // --------------------------------------------------------------------------

  logic        centre_valid;
  logic [45:0] centre_data;
  logic        centre_commit;
  logic [2:0]  centre_core;

  logic centre_control_enable;
  logic centre_data_enable;
  logic centre_control_clk;
  logic centre_data_clk;

  assign centre_control_enable = !rst_n | grant_valid | commit_issued | centre_valid | centre_commit;
  assign centre_data_enable    = !rst_n | grant_valid;

  clk_gate u_centre_control_gate (
    .clk         (clk),
    .enable      (centre_control_enable),
    .test_enable (test_enable),
    .gated_clk   (centre_control_clk)
  );

  clk_gate u_centre_data_gate (
    .clk         (clk),
    .enable      (centre_data_enable),
    .test_enable (test_enable),
    .gated_clk   (centre_data_clk)
  );

  always_ff @(posedge centre_control_clk) begin
    if (!rst_n) begin
      centre_valid  <= 1'b0;
      centre_commit <= 1'b0;
      centre_core   <= 3'd0;
    end else begin
      centre_valid  <= grant_valid;
      centre_commit <= commit_issued;
      centre_core   <= commit_core;
    end
  end

  always_ff @(posedge centre_data_clk) begin
    if (!rst_n) begin
      centre_data <= '0;
    end else begin
      centre_data <= grant_data;
    end
  end

  // --------------------------------------------------------------------------
  // Quarter-point repeaters, west (0) and east (1)
  // --------------------------------------------------------------------------

  logic [1:0]       repeater_valid;
  logic [1:0][45:0] repeater_data;
  logic [1:0]       repeater_commit;
  logic [1:0][2:0]  repeater_core;

  for (genvar side = 0; side < 2; side++) begin : g_repeater
    logic        valid;
    logic [45:0] data;
    logic        commit;
    logic [2:0]  core;
    logic        control_enable;
    logic        data_enable;
    logic        control_clk;
    logic        data_clk;

    assign control_enable = !rst_n | centre_valid | centre_commit | valid | commit;
    assign data_enable    = !rst_n | centre_valid;

    clk_gate u_control_gate (
      .clk         (clk),
      .enable      (control_enable),
      .test_enable (test_enable),
      .gated_clk   (control_clk)
    );

    clk_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        commit <= 1'b0;
        core   <= 3'd0;
      end else begin
        valid  <= centre_valid;
        commit <= centre_commit;
        core   <= centre_core;
      end
    end

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= centre_data;
      end
    end

    assign repeater_valid[side]  = valid;
    assign repeater_data[side]   = data;
    assign repeater_commit[side] = commit;
    assign repeater_core[side]   = core;
  end

  // --------------------------------------------------------------------------
  // Fan-out to the copies
  // --------------------------------------------------------------------------

  // Copies 0, 1, 4 and 5 hang on the west quarter point and copies 2, 3, 6
  // and 7 on the east one.
  for (genvar copy = 0; copy < 8; copy++) begin : g_copy
    localparam int SIDE = (copy / 2) % 2;

    assign kcb_valid[copy]       = repeater_valid[SIDE];
    assign kcb_data[copy]        = repeater_data[SIDE];
    assign kcb_commit[copy]      = repeater_commit[SIDE];
    assign kcb_commit_core[copy] = repeater_core[SIDE];
  end

endmodule
