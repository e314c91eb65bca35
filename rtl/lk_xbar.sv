// ============================================================================
// lk_xbar.sv  Lookup skid buffers and 2x2 bank crossbar
// ============================================================================

module lk_xbar (
  input  logic             clk,
  input  logic             clk_input,
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             sweep_hold,

  input  logic [1:0]       req_valid,
  output logic [1:0]       req_ready,
  input  logic [1:0][47:0] req,
  output logic [1:0]       rsp_valid,
  output logic [1:0][9:0]  rsp,

  input  logic             kchg_input_valid,
  input  logic [38:0]      kchg_input_frame,
  input  logic             kchg_work_block,
  input  logic [38:0]      kchg_work_frame,
  input  logic             fill_block,
  input  logic [8:0]       fill_bank_set,
  input  logic             near_full,
  input  logic [1:0]       rmw_valid,
  input  logic [1:0][7:0]  rmw_set,

  output logic [1:0]       lookup_valid,
  output logic [1:0]       lookup_port,
  output logic [1:0][47:0] lookup_request,
  input  logic [1:0]       lookup_grant,

  input  logic [1:0]       o_valid,
  input  logic [1:0]       o_port,
  input  logic [1:0][9:0]  o_response,

  output logic             holding,
  output logic             busy
);

  // skid buffers, two entries a port
  logic [1:0]       head_valid;
  logic [1:0][47:0] head;
  logic [1:0][1:0]  head_ahead;
  logic [1:0]       skid_valid;
  logic [1:0][47:0] skid;
  logic [1:0][1:0]  skid_ahead;

  logic [1:0]       accept;
  logic [1:0]       pop;
  logic [1:0][1:0]  other_left;
  logic [1:0]       front_valid;
  logic [1:0][47:0] front;
  logic [1:0][1:0]  front_ahead;
  logic [1:0]       back_valid;
  logic [1:0][47:0] back;
  logic [1:0][1:0]  back_ahead;
  logic [1:0]       skid_valid_next;

  logic [1:0]       head_bank;
  logic [1:0]       kchg_hold;
  logic [1:0]       fill_hold;
  logic [1:0]       rmw_hold;
  logic [1:0]       full_hold;
  logic [1:0]       order_hold;
  logic [1:0]       eligible;
  logic             heads_same;
  logic [1:0]       head_skid_same;
  logic [1:0][1:0]  want;
  logic [1:0]       priority_port;

  // ---------------------------------------------------------------------------
  // X stage holds
  // ---------------------------------------------------------------------------
  assign heads_same        = head[0][38:0] == head[1][38:0];
  assign head_skid_same[0] = head[0][38:0] == skid[1][38:0];
  assign head_skid_same[1] = head[1][38:0] == skid[0][38:0];

  // A head waits for an older request of the other port to the same frame,
  // so that responses reflect accesses in the order they were accepted. The
  // ahead count is the number of such older requests still queued.
  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam int OTHER = 1 - p;

    logic [38:0] frame;

    assign frame         = head[p][38:0];
    assign head_bank[p]  = head[p][0];
    assign kchg_hold[p]  = (kchg_input_valid & (kchg_input_frame == frame))
                         | (kchg_work_block & (kchg_work_frame == frame));
    assign fill_hold[p]  = fill_block & (fill_bank_set == frame[8:0]);
    assign rmw_hold[p]   = head_bank[p] ? (rmw_valid[1] & (rmw_set[1] == frame[8:1]))
                                        : (rmw_valid[0] & (rmw_set[0] == frame[8:1]));
    assign full_hold[p]  = near_full & ~head[p][44];
    assign order_hold[p] = ((head_ahead[p] != 2'd0) & head_valid[OTHER] & heads_same)
                         | ((head_ahead[p] == 2'd2) & skid_valid[OTHER] & head_skid_same[p]);
    assign eligible[p]   = head_valid[p] & ~kchg_hold[p] & ~fill_hold[p] & ~rmw_hold[p]
                         & ~full_hold[p] & ~order_hold[p];

    assign pop[p] = eligible[p] & (head_bank[p] ? (lookup_grant[1] & (lookup_port[1] == 1'(p)))
                                                : (lookup_grant[0] & (lookup_port[0] == 1'(p))));

    // -------------------------------------------------------------------------
    // Skid buffer
    // -------------------------------------------------------------------------
    assign accept[p]     = req_valid[p] & req_ready[p];
    assign other_left[p] = {1'b0, head_valid[OTHER]} + {1'b0, skid_valid[OTHER]} - {1'b0, pop[OTHER]};

    always_comb begin
      if (pop[p]) begin
        front_valid[p] = skid_valid[p];
        front[p]       = skid[p];
        front_ahead[p] = skid_ahead[p];
        back_valid[p]  = 1'b0;
      end else begin
        front_valid[p] = head_valid[p];
        front[p]       = head[p];
        front_ahead[p] = head_ahead[p];
        back_valid[p]  = skid_valid[p];
      end
      back[p]       = skid[p];
      back_ahead[p] = skid_ahead[p];
      if (pop[OTHER] && front_ahead[p] != 2'd0) begin
        front_ahead[p] = front_ahead[p] - 2'd1;
      end
      if (pop[OTHER] && back_ahead[p] != 2'd0) begin
        back_ahead[p] = back_ahead[p] - 2'd1;
      end
    end

    assign skid_valid_next[p] = back_valid[p] | (accept[p] & front_valid[p]);

    always_ff @(posedge clk_input) begin
      if (!rst_n) begin
        head_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
      end else begin
        head_valid[p] <= front_valid[p] | accept[p];
        skid_valid[p] <= skid_valid_next[p];
      end
    end

    always_ff @(posedge clk_input) begin
      if (front_valid[p]) begin
        head[p]       <= front[p];
        head_ahead[p] <= front_ahead[p];
      end else if (accept[p]) begin
        head[p]       <= req[p];
        head_ahead[p] <= other_left[p];
      end
      if (back_valid[p]) begin
        skid[p]       <= back[p];
        skid_ahead[p] <= back_ahead[p];
      end else if (accept[p] && front_valid[p]) begin
        skid[p]       <= req[p];
        skid_ahead[p] <= other_left[p];
      end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------
    logic from_bank0;
    logic from_bank1;

    assign from_bank0 = o_valid[0] & (o_port[0] == 1'(p));
    assign from_bank1 = o_valid[1] & (o_port[1] == 1'(p));

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        rsp_valid[p] <= 1'b0;
      end else begin
        rsp_valid[p] <= from_bank0 | from_bank1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (from_bank1) begin
        rsp[p] <= o_response[1];
      end else if (from_bank0) begin
        rsp[p] <= o_response[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------
  // The port that lost a conflict goes first at the next one.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign want[b][0]        = eligible[0] & (head_bank[0] == 1'(b));
    assign want[b][1]        = eligible[1] & (head_bank[1] == 1'(b));
    assign lookup_valid[b]   = want[b][0] | want[b][1];
    assign lookup_port[b]    = want[b][1] & (~want[b][0] | priority_port[b]);
    assign lookup_request[b] = lookup_port[b] ? head[1] : head[0];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        priority_port[b] <= 1'b0;
      end else if (want[b][0] && want[b][1] && lookup_grant[b]) begin
        priority_port[b] <= ~lookup_port[b];
      end
    end
  end

  // Ready registers, held low through the reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 2'b00;
    end else begin
      req_ready <= {2{~sweep_hold}} & ~skid_valid_next;
    end
  end

  assign holding = head_valid[0] | head_valid[1];
  assign busy    = rsp_valid[0] | rsp_valid[1];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // State is arbitrary until the first reset, so the checks arm there.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_armed && rst_n) begin
      assert (!(o_valid[0] && o_valid[1] && o_port[0] == o_port[1]));
    end
  end

endmodule
