// ============================================================================
// ks_in.sv  Key-set request register of one core
// ============================================================================

module ks_in #(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ks_valid,
  output logic        ks_ready,
  input  logic [45:0] ks,
  output logic        ks_done,

  output logic        request_valid,
  output logic [45:0] request,
  input  logic        take,

  input  logic        commit,
  input  logic [2:0]  commit_core
);

  logic        accept;
  logic        held_valid;
  logic [45:0] held;
  logic        take_q;
  logic        held_next;
  logic        done_next;

  assign accept    = ks_valid & ks_ready;
  assign held_next = accept | (held_valid & !take_q);
  assign done_next = commit & (commit_core == INDEX);

  // --------------------------------------------------------------------------
  // Ready, free clock
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ks_ready <= 1'b0;
    end else begin
      ks_ready <= !held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic control_enable;
  logic held_enable;
  logic forward_enable;
  logic control_clk;
  logic relay_clk;
  logic held_clk;
  logic forward_clk;

  assign control_enable = !rst_n | accept | take | take_q | (held_valid ^ request_valid) | done_next | ks_done;
  assign held_enable    = !rst_n | accept;
  assign forward_enable = !rst_n | (held_valid & !request_valid);

  clk_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // The relay registers sit at the spine's quarter point, up to 180 um from
  // the pin registers, so they get a gate of their own with the same enable.
  // On one gate, the gated net spanned both places and its registers spread
  // by 260 ps.
  clk_gate u_relay_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (relay_clk)
  );

  clk_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  clk_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  // --------------------------------------------------------------------------
  // Pin register, take relay and done pulse
  // --------------------------------------------------------------------------

  // The arbiter is up to 220 um away, so its take and the forwarded request
  // each pass one relay register. The held request is freed two edges after
  // its grant and stays low for at least one cycle before the next one.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ks_done    <= 1'b0;
    end else begin
      held_valid <= held_next;
      ks_done    <= done_next;
    end
  end

  always_ff @(posedge relay_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      take_q        <= 1'b0;
    end else begin
      request_valid <= held_valid;
      take_q        <= take;
    end
  end

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= ks;
    end
  end

  // --------------------------------------------------------------------------
  // Forward register toward the arbiter
  // --------------------------------------------------------------------------

  always_ff @(posedge forward_clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= held;
    end
  end

endmodule
