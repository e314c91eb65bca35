// ============================================================================
// kchg.sv  Key-change port and list of uncommitted changes
// ============================================================================

module kchg (
  input  logic             clk_input,
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             sweep_active,

  input  logic             kcb_valid,
  input  logic [45:0]      kcb_data,
  input  logic             kcb_commit,
  output logic             kack,
  output logic             kack_perr,

  output logic             input_valid,
  output logic [38:0]      input_frame,
  output logic             work_block,
  output logic [38:0]      work_frame,

  output logic [1:0]       kchg_request,
  output logic [38:0]      kchg_frame,
  output logic [6:0]       kchg_byte,
  input  logic [1:0]       kchg_grant,

  input  logic [1:0]       r_kchg_valid,
  input  logic [1:0]       r_kchg_perr,
  input  logic [1:0][38:0] issue_lookup_frame,
  input  logic [1:0]       r_lookup_valid,
  input  logic [1:0][38:0] r_lookup_frame,
  input  logic [1:0]       p_lookup_valid,
  input  logic [1:0][38:0] p_lookup_frame,
  input  logic             castout_pending,

  input  logic [38:0]      fill_frame,
  output logic             override_valid,
  output logic [6:0]       override_byte,
  output logic [3:0]       listed_valid,
  output logic [3:0][38:0] listed_frame,
  output logic             commit_valid,
  output logic [38:0]      commit_frame,
  output logic [6:0]       commit_byte,

  output logic             holding,
  output logic             busy
);

  localparam logic [1:0] WAIT  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] DONE  = 2'd3;

  // broadcast input register
  logic             input_commit;
  logic [45:0]      input_data;

  // change in progress
  logic             work_valid;
  logic [6:0]       work_byte;
  logic [1:0]       work_phase;
  logic             work_acked;
  logic             work_perr;
  logic             work_bank;
  logic [1:0]       phase_next;
  logic             acked_next;

  // acknowledged, uncommitted changes, oldest in entry 0
  logic [3:0][6:0]  listed_byte;
  logic [3:0]       shifted_valid;
  logic [3:0][38:0] shifted_frame;
  logic [3:0][6:0]  shifted_byte;
  logic [3:0]       push_at;
  logic             list_push;
  logic             list_pop;

  logic             granted;
  logic             request_start;
  logic             request_clear;
  logic [1:0]       r_match_new;
  logic [1:0]       r_match_old;
  logic [1:0]       p_match_new;
  logic [1:0]       p_match_old;
  logic [1:0]       r_match;
  logic [1:0]       p_match;
  logic [1:0]       older_in_bank;
  logic             older_lookup;
  logic             result_ready;
  logic             perr_now;
  logic             ack_now;

  // ---------------------------------------------------------------------------
  // Broadcast input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_input) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      input_commit <= 1'b0;
    end else begin
      input_valid  <= kcb_valid;
      input_commit <= kcb_commit;
    end
  end

  // The data is taken only with kcb_valid and stays until the next broadcast,
  // so the slot request compares the frame without a select in front.
  always_ff @(posedge clk_input) begin
    if (kcb_valid) begin
      input_data <= kcb_data;
    end
  end

  assign input_frame = input_data[38:0];

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------
  // The change requests its bank's next slot straight from the input register
  // to issue the read in the cycle after the broadcast arrives. It asks only
  // once no older lookup to the frame is in R or P and no castout of the frame
  // is pending, so kack always follows the read by one cycle and comes before
  // the write. A change that wrote ahead of a late kack would let a castout
  // made after its write bypass the hold for listed frames.
  assign work_bank = work_frame[0];

  assign request_start = (input_valid & ~sweep_active) | (work_valid & (work_phase == WAIT));

  // Older lookups to the frame. The frames entering R and P are compared one
  // cycle ahead with the frame that the input register holds next, so that
  // the request starts from registers and not from a 39-bit compare behind
  // the R and P registers. R loads its frame from issue_lookup_frame for a
  // lookup and P from R, and the input register loads only with kcb_valid,
  // which also enables both gated clocks in that cycle; the check below
  // compares the result with the direct compare in every cycle. Both frames
  // are compared and kcb_valid selects last, because it arrives at the
  // port's budget and fans out to every bit of a select placed first.
  for (genvar b = 0; b < 2; b++) begin : g_match
    assign r_match_new[b] = issue_lookup_frame[b] == kcb_data[38:0];
    assign r_match_old[b] = issue_lookup_frame[b] == input_data[38:0];
    assign p_match_new[b] = r_lookup_frame[b] == kcb_data[38:0];
    assign p_match_old[b] = r_lookup_frame[b] == input_data[38:0];
  end

  always_ff @(posedge clk_core) begin
    r_match <= ({2{kcb_valid}} & r_match_new) | ({2{~kcb_valid}} & r_match_old);
    p_match <= ({2{kcb_valid}} & p_match_new) | ({2{~kcb_valid}} & p_match_old);
  end

  for (genvar b = 0; b < 2; b++) begin : g_older
    assign older_in_bank[b] = (r_lookup_valid[b] & r_match[b])
                            | (p_lookup_valid[b] & p_match[b]);
  end

  assign older_lookup  = |older_in_bank;
  assign request_clear = ~older_lookup & ~castout_pending;

  assign kchg_request[0] = request_start & ~input_frame[0] & request_clear;
  assign kchg_request[1] = request_start & input_frame[0] & request_clear;
  assign kchg_frame      = input_frame;
  assign kchg_byte       = work_byte;
  assign granted         = |kchg_grant;

  assign work_block = work_valid & (work_phase != DONE);

  // ---------------------------------------------------------------------------
  // Acknowledgement
  // ---------------------------------------------------------------------------
  assign result_ready = work_phase != WAIT;
  assign perr_now     = (work_phase == READ) ? r_kchg_perr[work_bank] : work_perr;
  assign ack_now      = work_valid & ~work_acked & result_ready & ~older_lookup & ~castout_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      kack      <= 1'b0;
      kack_perr <= 1'b0;
    end else begin
      kack      <= ack_now;
      kack_perr <= ack_now & perr_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Change in progress
  // ---------------------------------------------------------------------------
  always_comb begin
    case (work_phase)
      WAIT:    phase_next = granted ? READ : WAIT;
      READ:    phase_next = WRITE;
      default: phase_next = DONE;
    endcase
  end

  assign acked_next = work_acked | ack_now;

  // Nothing is cached during the reset sweep. A change arriving then is
  // acknowledged without a read.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else if (input_valid) begin
      work_valid <= 1'b1;
    end else if (work_valid && phase_next == DONE && acked_next) begin
      work_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (input_valid) begin
      work_frame <= input_data[38:0];
      work_byte  <= input_data[45:39];
      work_acked <= 1'b0;
      work_perr  <= 1'b0;
      if (sweep_active) begin
        work_phase <= DONE;
      end else if (granted) begin
        work_phase <= READ;
      end else begin
        work_phase <= WAIT;
      end
    end else if (work_valid) begin
      work_phase <= phase_next;
      work_acked <= acked_next;
      if (work_phase == READ) begin
        work_perr <= r_kchg_perr[work_bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Key-change list
  // ---------------------------------------------------------------------------
  assign list_push = ack_now;
  assign list_pop  = input_commit & listed_valid[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (list_pop && i < 3) begin
        shifted_valid[i] = listed_valid[i + 1];
        shifted_frame[i] = listed_frame[i + 1];
        shifted_byte[i]  = listed_byte[i + 1];
      end else if (list_pop) begin
        shifted_valid[i] = 1'b0;
        shifted_frame[i] = listed_frame[i];
        shifted_byte[i]  = listed_byte[i];
      end else begin
        shifted_valid[i] = listed_valid[i];
        shifted_frame[i] = listed_frame[i];
        shifted_byte[i]  = listed_byte[i];
      end
    end
    push_at[0] = list_push & ~shifted_valid[0];
    for (int i = 1; i < 4; i++) begin
      push_at[i] = list_push & ~shifted_valid[i] & shifted_valid[i - 1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      listed_valid <= 4'd0;
    end else begin
      listed_valid <= shifted_valid | push_at;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (push_at[i]) begin
        listed_frame[i] <= work_frame;
        listed_byte[i]  <= work_byte;
      end else begin
        listed_frame[i] <= shifted_frame[i];
        listed_byte[i]  <= shifted_byte[i];
      end
    end
  end

  assign commit_valid = list_pop;
  assign commit_frame = listed_frame[0];
  assign commit_byte  = listed_byte[0];

  // ---------------------------------------------------------------------------
  // Byte for a fill of a changed frame
  // ---------------------------------------------------------------------------
  // The newest change wins, and the change in progress is newer than the list.
  always_comb begin
    override_valid = 1'b0;
    override_byte  = listed_byte[0];
    for (int i = 0; i < 4; i++) begin
      if (listed_valid[i] && listed_frame[i] == fill_frame) begin
        override_valid = 1'b1;
        override_byte  = listed_byte[i];
      end
    end
    if (work_valid && work_frame == fill_frame) begin
      override_valid = 1'b1;
      override_byte  = work_byte;
    end
  end

  assign holding = input_valid | input_commit;
  assign busy    = work_valid | kack;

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
      assert (!(input_valid && work_valid));
      assert (!(work_valid && input_frame != work_frame));
      assert (!(work_valid && work_phase == READ && !r_kchg_valid[work_bank]));
      assert (!(work_valid && work_phase == READ && !ack_now));
      assert (!(list_push && (&shifted_valid)));
      for (int b = 0; b < 2; b++) begin
        assert (older_in_bank[b] == ((r_lookup_valid[b] & (r_lookup_frame[b] == input_frame))
                                   | (p_lookup_valid[b] & (p_lookup_frame[b] == input_frame))));
      end
    end
  end

endmodule
