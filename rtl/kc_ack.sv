// ============================================================================
// kc_ack.sv  Acknowledgement return pipeline from the copies
// ============================================================================

module kc_ack (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic [7:0] kack,
  input  logic [7:0] kack_perr,

  output logic [7:0] ack,
  output logic [7:0] ack_perr
);

  // --------------------------------------------------------------------------
  // Quarter-point repeaters, west (0) and east (1)
  // --------------------------------------------------------------------------

  // Copies 0, 1, 4 and 5 return through the west quarter point and copies 2,
  // 3, 6 and 7 through the east one.
  logic [7:0] repeater_ack;
  logic [7:0] repeater_perr;

  for (genvar side = 0; side < 2; side++) begin : g_repeater
    logic [3:0] side_kack;
    logic [3:0] side_kack_perr;
    logic [3:0] side_ack;
    logic [3:0] side_perr;
    logic       enable;
    logic       side_clk;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      localparam int COPY = (slot / 2) * 4 + side * 2 + slot % 2;

      assign side_kack[slot]      = kack[COPY];
      assign side_kack_perr[slot] = kack_perr[COPY];
      assign repeater_ack[COPY]   = side_ack[slot];
      assign repeater_perr[COPY]  = side_perr[slot];
    end

    assign enable = !rst_n | (|side_kack) | (|side_ack);

    clk_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (side_clk)
    );

    // the parity flag is kept only with its acknowledgement
    always_ff @(posedge side_clk) begin
      if (!rst_n) begin
        side_ack  <= '0;
        side_perr <= '0;
      end else begin
        side_ack  <= side_kack;
        side_perr <= side_kack & side_kack_perr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledgement register, spine centre
  // --------------------------------------------------------------------------

  logic centre_enable;
  logic centre_clk;

  assign centre_enable = !rst_n | (|repeater_ack) | (|ack);

  clk_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_enable),
    .test_enable (test_enable),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      ack      <= '0;
      ack_perr <= '0;
    end else begin
      ack      <= repeater_ack;
      ack_perr <= repeater_perr;
    end
  end

endmodule
