// ============================================================================
// skc_part.sv  Storage-key cache partition, one copy per core
// ============================================================================

module skc_part #(
  parameter int MERGE_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lk0_req_valid,
  output logic        lk0_req_ready,
  input  logic [47:0] lk0_req,
  output logic        lk0_rsp_valid,
  output logic [9:0]  lk0_rsp,

  input  logic        lk1_req_valid,
  output logic        lk1_req_ready,
  input  logic [47:0] lk1_req,
  output logic        lk1_rsp_valid,
  output logic [9:0]  lk1_rsp,

  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [46:0] miss,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [45:0] fill,

  input  logic        kcb_valid,
  input  logic [45:0] kcb_data,
  input  logic        kcb_commit,
  output logic        kack,
  output logic        kack_perr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // clocks
  logic                  clk_input;
  logic                  clk_core;
  logic                  test_enable;
  logic                  input_enable;
  logic                  core_enable;

  // reset sweep
  logic                  sweep_active;
  logic [7:0]            sweep_set;
  logic                  sweep_hold;

  // crossbar
  logic [1:0]            lookup_valid;
  logic [1:0]            lookup_port;
  logic [1:0][47:0]      lookup_request;
  logic [1:0]            lookup_grant;
  logic                  xbar_holding;
  logic                  xbar_busy;

  // bank pipelines
  logic [1:0]            issue_valid;
  logic [1:0]            issue_lookup;
  logic [1:0]            issue_kchg;
  logic [1:0]            issue_fill;
  logic [1:0]            issue_drain;
  logic [1:0]            issue_port;
  logic [1:0][47:0]      issue_request;
  logic [1:0][1:0]       issue_way;
  logic [1:0][63:0]      tag_low_data;
  logic [1:0][63:0]      tag_high_data;
  logic [1:0][31:0]      key_data;

  logic [1:0]            r_valid;
  logic [1:0]            r_lookup;
  logic [1:0][38:0]      r_frame;
  logic [1:0]            r_kchg_valid;
  logic [1:0]            r_kchg_perr;
  logic [1:0]            r_rmw;
  logic [1:0][7:0]       r_set;
  logic [1:0]            r_lookup_valid;

  logic [1:0]            p_valid;
  logic [1:0]            p_lookup;
  logic [1:0]            p_kchg;
  logic [1:0]            p_fill;
  logic [1:0]            p_drain;
  logic [1:0][38:0]      p_frame;
  logic [1:0]            p_hit;
  logic [1:0]            p_tag_error;
  logic [1:0][1:0]       p_way;
  logic [1:0][31:0]      p_key_word;
  logic [1:0][63:0]      p_tag_word;
  logic [1:0]            p_victim_valid;
  logic [1:0][7:0]       p_set;
  logic [1:0]            p_lookup_valid;

  logic [1:0]            rc_update;
  logic [1:0]            byte_update;
  logic [1:0]            set_r;
  logic [1:0]            set_c;
  logic [1:0]            miss_request;
  logic [1:0]            miss_allocate;
  logic [1:0]            o_valid;
  logic [1:0]            o_port;
  logic [1:0][9:0]       o_response;

  // merge buffer
  logic [1:0]            merge_r;
  logic [1:0]            merge_c;
  logic [1:0]            merge_retire;
  logic [1:0]            drain_valid;
  logic [1:0][7:0]       drain_set;
  logic [1:0][1:0]       drain_way;
  logic                  near_full;
  logic                  high_water;
  logic                  merge_busy;

  // miss queue and fill
  logic [1:0]            miss_pending;
  logic [1:0]            miss_room;
  logic [1:0]            fill_request;
  logic [38:0]           fill_frame;
  logic [6:0]            fill_byte;
  logic                  fill_block;
  logic [1:0]            fill_done;
  logic [1:0]            castout_valid;
  logic [1:0][45:0]      castout;
  logic                  fill_holding;
  logic                  miss_busy;

  // key change
  logic                  kchg_input_valid;
  logic [38:0]           kchg_input_frame;
  logic                  kchg_work_block;
  logic [38:0]           kchg_work_frame;
  logic [1:0]            kchg_request;
  logic [38:0]           kchg_frame;
  logic [6:0]            kchg_byte;
  logic [1:0]            kchg_grant;
  logic                  kchg_castout_pending;
  logic                  override_valid;
  logic [6:0]            override_byte;
  logic [3:0]            listed_valid;
  logic [3:0][38:0]      listed_frame;
  logic                  commit_valid;
  logic [38:0]           commit_frame;
  logic [6:0]            commit_byte;
  logic                  kchg_holding;
  logic                  kchg_busy;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Reset forces both gates open, so every synchronous reset reaches its flop.
  assign test_enable = scan_en | test_mode;

  assign input_enable = ~rst_n
                      | lk0_req_valid | lk1_req_valid | fill_valid | kcb_valid | kcb_commit
                      | xbar_holding | fill_holding | kchg_holding;

  assign core_enable = ~rst_n
                     | (lk0_req_valid & lk0_req_ready) | (lk1_req_valid & lk1_req_ready)
                     | (fill_valid & fill_ready) | kcb_valid | kcb_commit
                     | xbar_holding | fill_holding | kchg_holding
                     | sweep_active | xbar_busy | merge_busy | miss_busy | kchg_busy
                     | |r_valid | |p_valid | |o_valid;

  clk_gate u_gate_input (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_input)
  );

  clk_gate u_gate_core (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_core)
  );

  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Reset sweep
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set    <= 8'd0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Ready may rise in the cycle after the last sweep write.
  assign sweep_hold = sweep_active & (sweep_set != 8'hff);

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  assign r_rmw = r_valid & ~r_lookup;

  assign r_set[0]       = r_frame[0][8:1];
  assign r_set[1]       = r_frame[1][8:1];
  assign p_set[0]       = p_frame[0][8:1];
  assign p_set[1]       = p_frame[1][8:1];
  assign r_lookup_valid = r_valid & r_lookup;
  assign p_lookup_valid = p_valid & p_lookup;

  lk_xbar u_xbar (
    .clk              (clk),
    .clk_input        (clk_input),
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .sweep_hold       (sweep_hold),
    .req_valid        ({lk1_req_valid, lk0_req_valid}),
    .req_ready        ({lk1_req_ready, lk0_req_ready}),
    .req              ({lk1_req, lk0_req}),
    .rsp_valid        ({lk1_rsp_valid, lk0_rsp_valid}),
    .rsp              ({lk1_rsp, lk0_rsp}),
    .kchg_input_valid (kchg_input_valid),
    .kchg_input_frame (kchg_input_frame),
    .kchg_work_block  (kchg_work_block),
    .kchg_work_frame  (kchg_work_frame),
    .fill_block       (fill_block),
    .fill_bank_set    (fill_frame[8:0]),
    .near_full        (near_full),
    .rmw_valid        (r_rmw),
    .rmw_set          (r_set),
    .lookup_valid     (lookup_valid),
    .lookup_port      (lookup_port),
    .lookup_request   (lookup_request),
    .lookup_grant     (lookup_grant),
    .o_valid          (o_valid),
    .o_port           (o_port),
    .o_response       (o_response),
    .holding          (xbar_holding),
    .busy             (xbar_busy)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank

    bank_ctl #(
      .BANK (1'(b))
    ) u_bank (
      .clk            (clk_core),
      .sweep_active   (sweep_active),
      .sweep_set      (sweep_set),
      .lookup_valid   (lookup_valid[b]),
      .lookup_port    (lookup_port[b]),
      .lookup_request (lookup_request[b]),
      .lookup_grant   (lookup_grant[b]),
      .kchg_request   (kchg_request[b]),
      .kchg_frame     (kchg_frame),
      .kchg_byte      (kchg_byte),
      .kchg_grant     (kchg_grant[b]),
      .fill_request   (fill_request[b]),
      .fill_frame     (fill_frame),
      .fill_byte      (fill_byte),
      .fill_done      (fill_done[b]),
      .castout_valid  (castout_valid[b]),
      .castout        (castout[b]),
      .drain_valid    (drain_valid[b]),
      .drain_set      (drain_set[b]),
      .drain_way      (drain_way[b]),
      .high_water     (high_water),
      .merge_r        (merge_r[b]),
      .merge_c        (merge_c[b]),
      .merge_retire   (merge_retire[b]),
      .r_valid        (r_valid[b]),
      .r_lookup       (r_lookup[b]),
      .r_set          (r_set[b]),
      .p_valid        (p_valid[b]),
      .p_lookup       (p_lookup[b]),
      .p_kchg         (p_kchg[b]),
      .p_fill         (p_fill[b]),
      .p_drain        (p_drain[b]),
      .p_tag          (p_frame[b][38:9]),
      .p_set          (p_set[b]),
      .p_hit          (p_hit[b]),
      .p_tag_error    (p_tag_error[b]),
      .p_way          (p_way[b]),
      .p_key_word     (p_key_word[b]),
      .p_tag_word     (p_tag_word[b]),
      .p_victim_valid (p_victim_valid[b]),
      .issue_valid    (issue_valid[b]),
      .issue_lookup   (issue_lookup[b]),
      .issue_kchg     (issue_kchg[b]),
      .issue_fill     (issue_fill[b]),
      .issue_drain    (issue_drain[b]),
      .issue_port     (issue_port[b]),
      .issue_request  (issue_request[b]),
      .issue_way      (issue_way[b]),
      .tag_low_data   (tag_low_data[b]),
      .tag_high_data  (tag_high_data[b]),
      .key_data       (key_data[b])
    );

    lk_pipe u_pipe (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .issue_valid    (issue_valid[b]),
      .issue_lookup   (issue_lookup[b]),
      .issue_kchg     (issue_kchg[b]),
      .issue_fill     (issue_fill[b]),
      .issue_drain    (issue_drain[b]),
      .issue_port     (issue_port[b]),
      .issue_request  (issue_request[b]),
      .issue_way      (issue_way[b]),
      .tag_low_data   (tag_low_data[b]),
      .tag_high_data  (tag_high_data[b]),
      .key_data       (key_data[b]),
      .merge_r        (merge_r[b]),
      .merge_c        (merge_c[b]),
      .miss_pending   (miss_pending[b]),
      .miss_room      (miss_room[b]),
      .r_valid        (r_valid[b]),
      .r_lookup       (r_lookup[b]),
      .r_frame        (r_frame[b]),
      .r_kchg_valid   (r_kchg_valid[b]),
      .r_kchg_perr    (r_kchg_perr[b]),
      .p_valid        (p_valid[b]),
      .p_lookup       (p_lookup[b]),
      .p_kchg         (p_kchg[b]),
      .p_fill         (p_fill[b]),
      .p_drain        (p_drain[b]),
      .p_frame        (p_frame[b]),
      .p_hit          (p_hit[b]),
      .p_tag_error    (p_tag_error[b]),
      .p_way          (p_way[b]),
      .p_key_word     (p_key_word[b]),
      .p_tag_word     (p_tag_word[b]),
      .p_victim_valid (p_victim_valid[b]),
      .rc_update      (rc_update[b]),
      .byte_update    (byte_update[b]),
      .set_r          (set_r[b]),
      .set_c          (set_c[b]),
      .miss_request   (miss_request[b]),
      .miss_allocate  (miss_allocate[b]),
      .o_valid        (o_valid[b]),
      .o_port         (o_port[b]),
      .o_response     (o_response[b])
    );

  end

  // ---------------------------------------------------------------------------
  // Merge buffer
  // ---------------------------------------------------------------------------
  rc_merge #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .r_valid     (r_valid),
    .r_set       (r_set),
    .p_valid     (p_valid),
    .p_set       (p_set),
    .p_way       (p_way),
    .update      (rc_update),
    .byte_update (byte_update),
    .set_r       (set_r),
    .set_c       (set_c),
    .retire      (merge_retire),
    .merge_r     (merge_r),
    .merge_c     (merge_c),
    .drain_valid (drain_valid),
    .drain_set   (drain_set),
    .drain_way   (drain_way),
    .near_full   (near_full),
    .high_water  (high_water),
    .busy        (merge_busy)
  );

  // ---------------------------------------------------------------------------
  // Miss queue and fill
  // ---------------------------------------------------------------------------
  miss_fill u_miss (
    .clk                  (clk),
    .clk_input            (clk_input),
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .sweep_hold           (sweep_hold),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss                 (miss),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill                 (fill),
    .lookup_frame         (p_frame),
    .miss_pending         (miss_pending),
    .miss_room            (miss_room),
    .miss_request         (miss_request),
    .miss_allocate        (miss_allocate),
    .fill_request         (fill_request),
    .fill_frame           (fill_frame),
    .fill_byte            (fill_byte),
    .fill_block           (fill_block),
    .fill_done            (fill_done),
    .castout_valid        (castout_valid),
    .castout              (castout),
    .override_valid       (override_valid),
    .override_byte        (override_byte),
    .listed_valid         (listed_valid),
    .listed_frame         (listed_frame),
    .commit_valid         (commit_valid),
    .commit_frame         (commit_frame),
    .commit_byte          (commit_byte),
    .kchg_frame           (kchg_frame),
    .kchg_castout_pending (kchg_castout_pending),
    .holding              (fill_holding),
    .busy                 (miss_busy)
  );

  // ---------------------------------------------------------------------------
  // Key change
  // ---------------------------------------------------------------------------
  kchg u_kchg (
    .clk_input       (clk_input),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .sweep_active    (sweep_active),
    .kcb_valid       (kcb_valid),
    .kcb_data        (kcb_data),
    .kcb_commit      (kcb_commit),
    .kack            (kack),
    .kack_perr       (kack_perr),
    .input_valid     (kchg_input_valid),
    .input_frame     (kchg_input_frame),
    .work_block      (kchg_work_block),
    .work_frame      (kchg_work_frame),
    .kchg_request    (kchg_request),
    .kchg_frame      (kchg_frame),
    .kchg_byte       (kchg_byte),
    .kchg_grant      (kchg_grant),
    .r_kchg_valid    (r_kchg_valid),
    .r_kchg_perr     (r_kchg_perr),
    .issue_lookup_frame ({lookup_request[1][38:0], lookup_request[0][38:0]}),
    .r_lookup_valid  (r_lookup_valid),
    .r_lookup_frame  (r_frame),
    .p_lookup_valid  (p_lookup_valid),
    .p_lookup_frame  (p_frame),
    .castout_pending (kchg_castout_pending),
    .fill_frame      (fill_frame),
    .override_valid  (override_valid),
    .override_byte   (override_byte),
    .listed_valid    (listed_valid),
    .listed_frame    (listed_frame),
    .commit_valid    (commit_valid),
    .commit_frame    (commit_frame),
    .commit_byte     (commit_byte),
    .holding         (kchg_holding),
    .busy            (kchg_busy)
  );

endmodule
