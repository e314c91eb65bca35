// ============================================================================
// rc_merge.sv  Reference and change merge buffer
// ============================================================================

module rc_merge #(
  parameter int DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            r_valid,
  input  logic [1:0][7:0]       r_set,

  input  logic [1:0]            p_valid,
  input  logic [1:0][7:0]       p_set,
  input  logic [1:0][1:0]       p_way,
  input  logic [1:0]            update,
  input  logic [1:0]            byte_update,
  input  logic [1:0]            set_r,
  input  logic [1:0]            set_c,
  input  logic [1:0]            retire,
  output logic [1:0]            merge_r,
  output logic [1:0]            merge_c,

  output logic [1:0]            drain_valid,
  output logic [1:0][7:0]       drain_set,
  output logic [1:0][1:0]       drain_way,

  output logic                  near_full,
  output logic                  high_water,
  output logic                  busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL_MARK = COUNT_BITS'(DEPTH - 6);
  localparam logic [COUNT_BITS-1:0] HIGH_MARK = COUNT_BITS'(DEPTH / 2);

  // entries
  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0]           entry_bank;
  logic [DEPTH-1:0][7:0]      entry_set;
  logic [DEPTH-1:0][1:0]      entry_way;
  logic [DEPTH-1:0]           entry_r;
  logic [DEPTH-1:0]           entry_c;
  logic [COUNT_BITS-1:0]      used;

  logic [1:0][DEPTH-1:0]      set_match_next;
  logic [1:0][DEPTH-1:0]      way_match;
  logic [1:0]                 merge_hit;
  logic [1:0]                 allocate;
  logic [1:0][DEPTH-1:0]      free_pick;
  logic [1:0][DEPTH-1:0]      allocate_at;
  logic [DEPTH-1:0]           retire_at;
  logic [COUNT_BITS-1:0]      used_next;

  logic [1:0][DEPTH-1:0]      drain_pick;
  logic [1:0][DEPTH-1:0]      drain_seen;
  logic [DEPTH-1:0]           free_below;
  logic [DEPTH-1:0]           free_above;
  logic [DEPTH-1:0]           merge_set_r;
  logic [DEPTH-1:0]           merge_set_c;
  logic [1:0]                 drain_found;
  logic [1:0][7:0]            drain_set_next;
  logic [1:0][1:0]            drain_way_next;

  // ---------------------------------------------------------------------------
  // Set match, started in R
  // ---------------------------------------------------------------------------
  // The set is known in R, the way only at the end of R, so the set compare
  // is registered here and P only adds the way. An entry allocated at this
  // edge is compared against the allocating lookup's set instead.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             new_set_match;
    logic [DEPTH-1:0] set_match;
    logic [7:0]       candidate_set;
    logic [1:0]       candidate_way;

    assign new_set_match = p_set[b] == r_set[b];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign set_match_next[b][i] = (allocate_at[b][i] & new_set_match)
                                  | (~allocate_at[0][i] & ~allocate_at[1][i]
                                     & (entry_bank[i] == 1'(b)) & (entry_set[i] == r_set[b]));
      assign way_match[b][i]      = p_valid[b] & set_match[i] & entry_valid[i]
                                  & (entry_way[i] == p_way[b]);
      assign allocate_at[b][i]    = allocate[b] & free_pick[b][i];
      assign drain_pick[b][i]     = entry_valid[i] & (entry_bank[i] == 1'(b)) & ~drain_seen[b][i];
      if (i == 0) begin : g_first
        assign drain_seen[b][i] = 1'b0;
      end else begin : g_next
        assign drain_seen[b][i] = drain_seen[b][i - 1] | (entry_valid[i - 1] & (entry_bank[i - 1] == 1'(b)));
      end
    end

    always_ff @(posedge clk) begin
      if (r_valid[b]) begin
        set_match <= set_match_next[b];
      end
    end

    // ---------------------------------------------------------------------------
    // Way match in P
    // ---------------------------------------------------------------------------
    assign merge_r[b]   = |(way_match[b] & entry_r);
    assign merge_c[b]   = |(way_match[b] & entry_c);
    assign merge_hit[b] = |way_match[b];
    assign allocate[b]  = byte_update[b] & ~merge_hit[b];

    // ---------------------------------------------------------------------------
    // Drain candidate
    // ---------------------------------------------------------------------------
    always_comb begin
      candidate_set = 8'd0;
      candidate_way = 2'd0;
      for (int i = 0; i < DEPTH; i++) begin
        if (drain_pick[b][i]) begin
          candidate_set = candidate_set | entry_set[i];
          candidate_way = candidate_way | entry_way[i];
        end
      end
    end

    assign drain_set_next[b] = candidate_set;
    assign drain_way_next[b] = candidate_way;

    assign drain_found[b] = |drain_pick[b];
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // Bank 0 takes the lowest free entry and bank 1 the highest. X holds back
  // six entries, so at least three are free whenever an allocation is made.
  for (genvar i = 0; i < DEPTH; i++) begin : g_free
    if (i == 0) begin : g_low_first
      assign free_below[i] = 1'b0;
    end else begin : g_low_next
      assign free_below[i] = free_below[i - 1] | ~entry_valid[i - 1];
    end
    if (i == DEPTH - 1) begin : g_high_first
      assign free_above[i] = 1'b0;
    end else begin : g_high_next
      assign free_above[i] = free_above[i + 1] | ~entry_valid[i + 1];
    end
    assign free_pick[0][i] = ~entry_valid[i] & ~free_below[i];
    assign free_pick[1][i] = ~entry_valid[i] & ~free_above[i];
    assign retire_at[i]    = (retire[0] & way_match[0][i]) | (retire[1] & way_match[1][i]);
    assign merge_set_r[i]  = (update[0] & way_match[0][i] & set_r[0]) | (update[1] & way_match[1][i] & set_r[1]);
    assign merge_set_c[i]  = (update[0] & way_match[0][i] & set_c[0]) | (update[1] & way_match[1][i] & set_c[1]);
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire_at) | allocate_at[0] | allocate_at[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate_at[0][i]) begin
        entry_bank[i] <= 1'b0;
        entry_set[i]  <= p_set[0];
        entry_way[i]  <= p_way[0];
        entry_r[i]    <= set_r[0];
        entry_c[i]    <= set_c[0];
      end else if (allocate_at[1][i]) begin
        entry_bank[i] <= 1'b1;
        entry_set[i]  <= p_set[1];
        entry_way[i]  <= p_way[1];
        entry_r[i]    <= set_r[1];
        entry_c[i]    <= set_c[1];
      end else begin
        entry_r[i] <= entry_r[i] | merge_set_r[i];
        entry_c[i] <= entry_c[i] | merge_set_c[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  assign used_next = used
                   + COUNT_BITS'(allocate[0]) + COUNT_BITS'(allocate[1])
                   - COUNT_BITS'(retire[0] & merge_hit[0]) - COUNT_BITS'(retire[1] & merge_hit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used       <= '0;
      near_full  <= 1'b0;
      high_water <= 1'b0;
    end else begin
      used       <= used_next;
      near_full  <= used_next >= FULL_MARK;
      high_water <= used_next >= HIGH_MARK;
    end
  end

  assign busy = |used;

  // ---------------------------------------------------------------------------
  // Drain candidates
  // ---------------------------------------------------------------------------
  // The candidate is registered and may already be retired by a write of its
  // bank. It is dropped for one cycle after a write that retires that entry;
  // a write that retires another entry, or none, leaves it offered.
  logic [1:0] candidate_retired;

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    assign candidate_retired[b] = |(retire_at & drain_pick[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 2'b00;
    end else begin
      drain_valid <= drain_found & ~candidate_retired;
    end
  end

  always_ff @(posedge clk) begin
    drain_set <= drain_set_next;
    drain_way <= drain_way_next;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // State is arbitrary until the first reset, so the checks arm there.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(allocate[0] && allocate[1] && (free_pick[0] == free_pick[1])));
      assert ((update & ~merge_hit) == allocate);
      assert (!(allocate[0] && entry_valid == '1));
      assert (!(allocate[1] && entry_valid == '1));
    end
  end

endmodule
