// ============================================================================
// kc_commit.sv  Commit queue and west spine stages
// ============================================================================

module kc_commit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        complete,
  input  logic [7:0]  complete_perr,
  input  logic [45:0] grant_data,
  input  logic [2:0]  grant_core,

  output logic        kc_valid,
  input  logic        kc_ready,
  output logic [45:0] kc_data,

  output logic        commit_issued,
  output logic [2:0]  commit_core,
  output logic        committed,

  output logic        perr_valid,
  output logic [7:0]  perr_flags,

  input  logic        hold,
  output logic        hold_relay,
  input  logic [2:0]  outstanding,
  output logic [2:0]  outstanding_relay
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Completed change, west quarter point
  // --------------------------------------------------------------------------

  // The grant register holds the change until the next grant, which can load
  // on the same edge as the completion, so the data is taken here directly.
  logic        staged_valid;
  logic [2:0]  staged_core;
  logic [7:0]  staged_perr;
  logic [45:0] staged_data;

  logic staged_control_enable;
  logic staged_data_enable;
  logic staged_control_clk;
  logic staged_data_clk;

  assign staged_control_enable = !rst_n | complete | staged_valid;
  assign staged_data_enable    = !rst_n | complete;

  clk_gate u_staged_control_gate (
    .clk         (clk),
    .enable      (staged_control_enable),
    .test_enable (test_enable),
    .gated_clk   (staged_control_clk)
  );

  clk_gate u_staged_data_gate (
    .clk         (clk),
    .enable      (staged_data_enable),
    .test_enable (test_enable),
    .gated_clk   (staged_data_clk)
  );

  always_ff @(posedge staged_control_clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_core  <= 3'd0;
      staged_perr  <= '0;
    end else begin
      staged_valid <= complete;
      staged_core  <= grant_core;
      staged_perr  <= complete_perr;
    end
  end

  always_ff @(posedge staged_data_clk) begin
    if (!rst_n) begin
      staged_data <= '0;
    end else begin
      staged_data <= grant_data;
    end
  end

  assign perr_valid = staged_valid;
  assign perr_flags = staged_perr;

  // --------------------------------------------------------------------------
  // Commit queue, west end
  // --------------------------------------------------------------------------

  // Entry 0 is the head. The grant limit keeps the queue from ever holding
  // more than DEPTH changes. The head is not offered in the cycle after an
  // acceptance, so commits are at least two cycles apart and each one gives
  // its own one-cycle commit pulse to the copies and ks_done to its core.
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][45:0] entry_data;
  logic [DEPTH-1:0][2:0]  entry_core;

  logic push;
  logic pop;
  logic issued_valid;

  assign kc_valid = entry_valid[0] & !issued_valid;
  assign kc_data  = entry_data[0];
  assign push     = staged_valid;
  assign pop      = kc_valid & kc_ready;

  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0][45:0] shifted_data;
  logic [DEPTH-1:0][2:0]  shifted_core;
  logic [DEPTH-1:0]       place;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop & (i < DEPTH - 1)) begin
        shifted_valid[i] = entry_valid[i + 1];
        shifted_data[i]  = entry_data[i + 1];
        shifted_core[i]  = entry_core[i + 1];
      end else if (pop) begin
        shifted_valid[i] = 1'b0;
        shifted_data[i]  = entry_data[i];
        shifted_core[i]  = entry_core[i];
      end else begin
        shifted_valid[i] = entry_valid[i];
        shifted_data[i]  = entry_data[i];
        shifted_core[i]  = entry_core[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        place[i] = push & !shifted_valid[i];
      end else begin
        place[i] = push & !shifted_valid[i] & shifted_valid[i - 1];
      end
    end
  end

  logic queue_enable;
  logic queue_clk;

  assign queue_enable = !rst_n | push | pop;

  clk_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data  <= '0;
      entry_core  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= shifted_valid[i] | place[i];
        entry_data[i]  <= place[i] ? staged_data : shifted_data[i];
        entry_core[i]  <= place[i] ? staged_core : shifted_core[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit-issued return and relays
  // --------------------------------------------------------------------------

  // The accepted commit takes two stages back to the spine centre, where it
  // enters the broadcast register. HOLD and the outstanding count are relayed
  // through the same quarter point.
  logic [2:0] issued_core;

  logic return_enable;
  logic return_clk;

  assign return_enable = !rst_n | pop | issued_valid | commit_issued | (hold ^ hold_relay) | (outstanding != outstanding_relay);

  clk_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      issued_valid      <= 1'b0;
      issued_core       <= 3'd0;
      commit_issued     <= 1'b0;
      commit_core       <= 3'd0;
      hold_relay        <= 1'b0;
      outstanding_relay <= 3'd0;
    end else begin
      issued_valid      <= pop;
      issued_core       <= entry_core[0];
      commit_issued     <= issued_valid;
      commit_core       <= issued_core;
      hold_relay        <= hold;
      outstanding_relay <= outstanding;
    end
  end

  assign committed = issued_valid;

endmodule
