// ============================================================================
// lk_pipe.sv  Bank lookup pipeline, stages R, P and O
// ============================================================================

module lk_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic        issue_lookup,
  input  logic        issue_kchg,
  input  logic        issue_fill,
  input  logic        issue_drain,
  input  logic        issue_port,
  input  logic [47:0] issue_request,
  input  logic [1:0]  issue_way,

  input  logic [63:0] tag_low_data,
  input  logic [63:0] tag_high_data,
  input  logic [31:0] key_data,

  input  logic        merge_r,
  input  logic        merge_c,
  input  logic        miss_pending,
  input  logic        miss_room,

  output logic        r_valid,
  output logic        r_lookup,
  output logic [38:0] r_frame,
  output logic        r_kchg_valid,
  output logic        r_kchg_perr,

  output logic        p_valid,
  output logic        p_lookup,
  output logic        p_kchg,
  output logic        p_fill,
  output logic        p_drain,
  output logic [38:0] p_frame,
  output logic        p_hit,
  output logic        p_tag_error,
  output logic [1:0]  p_way,
  output logic [31:0] p_key_word,
  output logic [63:0] p_tag_word,
  output logic        p_victim_valid,

  output logic        rc_update,
  output logic        byte_update,
  output logic        set_r,
  output logic        set_c,
  output logic        miss_request,
  output logic        miss_allocate,

  output logic        o_valid,
  output logic        o_port,
  output logic [9:0]  o_response
);

  // R stage registers
  logic        r_kchg;
  logic        r_fill;
  logic        r_drain;
  logic        r_port;
  logic [47:0] r_request;
  logic [1:0]  r_way;

  // P stage registers
  logic        p_port;
  logic [47:0] p_request;
  logic [6:0]  p_key_byte;
  logic        p_key_ok;

  // R stage results
  logic [3:0]  hit_vector;
  logic        hit;
  logic [1:0]  hit_way;
  logic [6:0]  hit_byte;
  logic        hit_byte_ok;
  logic        tag_error;
  logic [1:0]  victim_way;
  logic        victim_valid;
  logic [63:0] victim_word;
  logic [1:0]  next_victim;
  logic [1:0]  result_way;

  // P stage results
  logic [9:0]  response;
  logic        prot_update;
  logic        prot_byte_update;
  logic        prot_request;
  logic        prot_allocate;

  // ---------------------------------------------------------------------------
  // R stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      r_lookup  <= issue_lookup;
      r_kchg    <= issue_kchg;
      r_fill    <= issue_fill;
      r_drain   <= issue_drain;
      r_port    <= issue_port;
      r_request <= issue_request;
      r_way     <= issue_way;
    end
  end

  assign r_frame = r_request[38:0];

  lk_cmp u_cmp (
    .tag_low      (tag_low_data),
    .tag_high     (tag_high_data),
    .key_word     (key_data),
    .tag          (r_request[38:9]),
    .next_victim  (next_victim),
    .hit_vector   (hit_vector),
    .hit_way      (hit_way),
    .hit_byte     (hit_byte),
    .hit_byte_ok  (hit_byte_ok),
    .tag_error    (tag_error),
    .victim_way   (victim_way),
    .victim_valid (victim_valid),
    .victim_word  (victim_word)
  );

  assign hit = |hit_vector;

  // key change result for kack
  assign r_kchg_valid = r_valid & r_kchg;
  assign r_kchg_perr  = hit & ~tag_error & ~hit_byte_ok;

  always_comb begin
    if (r_fill) begin
      result_way = victim_way;
    end else if (r_drain) begin
      result_way = r_way;
    end else begin
      result_way = hit_way;
    end
  end

  // ---------------------------------------------------------------------------
  // P stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      p_lookup    <= r_lookup;
      p_kchg      <= r_kchg;
      p_fill      <= r_fill;
      p_drain     <= r_drain;
      p_port      <= r_port;
      p_request   <= r_request;
      p_hit       <= hit;
      p_tag_error <= tag_error;
      p_way       <= result_way;
      p_key_byte  <= hit_byte;
      p_key_ok    <= hit_byte_ok;
    end
  end

  // words kept for read-modify-writes
  always_ff @(posedge clk) begin
    if (r_valid && !r_lookup) begin
      p_key_word <= key_data;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && r_fill) begin
      p_tag_word     <= victim_word;
      p_victim_valid <= victim_valid;
    end
  end

  assign p_frame = p_request[38:0];

  lk_prot u_prot (
    .request       (p_request),
    .tag_error     (p_tag_error),
    .hit           (p_hit),
    .key_byte      (p_key_byte),
    .key_ok        (p_key_ok),
    .merge_r       (merge_r),
    .merge_c       (merge_c),
    .miss_pending  (miss_pending),
    .miss_room     (miss_room),
    .response      (response),
    .rc_update     (prot_update),
    .byte_update   (prot_byte_update),
    .set_r         (set_r),
    .set_c         (set_c),
    .miss_request  (prot_request),
    .miss_allocate (prot_allocate)
  );

  assign rc_update     = p_valid & p_lookup & prot_update;
  assign byte_update   = p_valid & p_lookup & prot_byte_update;
  assign miss_request  = p_valid & p_lookup & prot_request;
  assign miss_allocate = p_valid & p_lookup & prot_allocate;

  // ---------------------------------------------------------------------------
  // Round-robin victim pointer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_victim <= 2'd0;
    end else if (p_valid && p_fill && p_victim_valid) begin
      next_victim <= next_victim + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // O stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= p_valid & p_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid && p_lookup) begin
      o_port     <= p_port;
      o_response <= response;
    end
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
    if (checks_armed && rst_n && r_valid && !r_drain && !tag_error) begin
      assert ((hit_vector & (hit_vector - 4'd1)) == 4'd0);
    end
  end

endmodule
