// ============================================================================
// ks_arb.sv  Key-set collect and grant, spine centre
// ============================================================================

module ks_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [7:0]       request_valid,
  input  logic [7:0][45:0] request,
  output logic [7:0]       take,

  input  logic [7:0]       ack,
  input  logic [7:0]       ack_perr,

  input  logic             hold,
  input  logic             commit_issued,

  output logic             grant_valid,
  output logic [45:0]      grant_data,
  output logic [2:0]       grant_core,

  output logic             complete,
  output logic [7:0]       complete_perr,
  output logic [2:0]       outstanding
);

  localparam int LIMIT = 4;

  logic       hold_q;
  logic [2:0] pointer;
  logic [7:0] blocked;
  logic       pending;
  logic [7:0] ack_seen;
  logic [7:0] perr_seen;

  // --------------------------------------------------------------------------
  // Acknowledgement collection
  // --------------------------------------------------------------------------

  logic [7:0] acked;
  logic       all_acked;

  assign acked         = ack_seen | ack;
  assign all_acked     = &acked;
  assign complete      = pending & all_acked;
  assign complete_perr = perr_seen | (ack & ack_perr);

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------

  // A core stays blocked from its grant until its forwarded request has been
  // seen low, because the request register is freed through a relay.
  logic [7:0] eligible;
  logic [7:0] above;
  logic [7:0] candidates;
  logic [7:0] pick;
  logic [2:0] pick_index;

  assign eligible = request_valid & ~blocked;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above[i] = eligible[i] & (3'(i) > pointer);
    end
  end

  assign candidates = (|above) ? above : eligible;
  assign pick       = candidates & (~candidates + 8'd1);

  always_comb begin
    pick_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (pick[i]) begin
        pick_index = 3'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request select
  // --------------------------------------------------------------------------

  logic [45:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected = selected | (request[i] & {46{pick[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Grant condition
  // --------------------------------------------------------------------------

  logic room;
  logic go;

  assign room = outstanding < 3'(LIMIT);
  assign go   = all_acked & room & !hold_q & (|eligible);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic control_enable;
  logic data_enable;
  logic control_clk;
  logic data_clk;

  assign control_enable = !rst_n | (|request_valid) | (|blocked) | pending | grant_valid | commit_issued | (hold ^ hold_q);
  assign data_enable    = !rst_n | go;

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

  // --------------------------------------------------------------------------
  // Grant and change state
  // --------------------------------------------------------------------------

  // The ack-seen flags rest at all ones while no change is in flight, so the
  // first grant after reset or idle does not wait.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      hold_q      <= 1'b0;
      grant_valid <= 1'b0;
      grant_core  <= 3'd0;
      take        <= '0;
      pointer     <= 3'd7;
      blocked     <= '0;
      pending     <= 1'b0;
      ack_seen    <= '1;
      perr_seen   <= '0;
    end else begin
      hold_q      <= hold;
      grant_valid <= go;
      take        <= go ? pick : 8'd0;
      blocked     <= (blocked & request_valid) | (go ? pick : 8'd0);
      pending     <= go | (pending & !all_acked);
      ack_seen    <= go ? 8'd0 : acked;
      perr_seen   <= go ? 8'd0 : complete_perr;
      if (go) begin
        grant_core <= pick_index;
        pointer    <= pick_index;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      grant_data <= '0;
    end else begin
      grant_data <= selected;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding changes
  // --------------------------------------------------------------------------

  // Counts changes granted and not yet commit-issued. A commit is counted off
  // as it enters the broadcast register, so it reaches every copy no later
  // than a broadcast granted after it.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (go & !commit_issued) begin
      outstanding <= outstanding + 3'd1;
    end else if (!go & commit_issued) begin
      outstanding <= outstanding - 3'd1;
    end
  end

endmodule
