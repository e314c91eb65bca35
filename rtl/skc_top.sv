// ============================================================================
// skc_top.sv  Storage-key cache top level
// ============================================================================

module skc_top (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hrst_n,

  input  logic        core0_lk0_req_valid,
  output logic        core0_lk0_req_ready,
  input  logic [47:0] core0_lk0_req,
  output logic        core0_lk0_rsp_valid,
  output logic [9:0]  core0_lk0_rsp,
  input  logic        core0_lk1_req_valid,
  output logic        core0_lk1_req_ready,
  input  logic [47:0] core0_lk1_req,
  output logic        core0_lk1_rsp_valid,
  output logic [9:0]  core0_lk1_rsp,
  output logic        core0_miss_valid,
  input  logic        core0_miss_ready,
  output logic [46:0] core0_miss,
  input  logic        core0_fill_valid,
  output logic        core0_fill_ready,
  input  logic [45:0] core0_fill,
  input  logic        core0_ks_valid,
  output logic        core0_ks_ready,
  input  logic [45:0] core0_ks,
  output logic        core0_ks_done,

  input  logic        core1_lk0_req_valid,
  output logic        core1_lk0_req_ready,
  input  logic [47:0] core1_lk0_req,
  output logic        core1_lk0_rsp_valid,
  output logic [9:0]  core1_lk0_rsp,
  input  logic        core1_lk1_req_valid,
  output logic        core1_lk1_req_ready,
  input  logic [47:0] core1_lk1_req,
  output logic        core1_lk1_rsp_valid,
  output logic [9:0]  core1_lk1_rsp,
  output logic        core1_miss_valid,
  input  logic        core1_miss_ready,
  output logic [46:0] core1_miss,
  input  logic        core1_fill_valid,
  output logic        core1_fill_ready,
  input  logic [45:0] core1_fill,
  input  logic        core1_ks_valid,
  output logic        core1_ks_ready,
  input  logic [45:0] core1_ks,
  output logic        core1_ks_done,

  input  logic        core2_lk0_req_valid,
  output logic        core2_lk0_req_ready,
  input  logic [47:0] core2_lk0_req,
  output logic        core2_lk0_rsp_valid,
  output logic [9:0]  core2_lk0_rsp,
  input  logic        core2_lk1_req_valid,
  output logic        core2_lk1_req_ready,
  input  logic [47:0] core2_lk1_req,
  output logic        core2_lk1_rsp_valid,
  output logic [9:0]  core2_lk1_rsp,
  output logic        core2_miss_valid,
  input  logic        core2_miss_ready,
  output logic [46:0] core2_miss,
  input  logic        core2_fill_valid,
  output logic        core2_fill_ready,
  input  logic [45:0] core2_fill,
  input  logic        core2_ks_valid,
  output logic        core2_ks_ready,
  input  logic [45:0] core2_ks,
  output logic        core2_ks_done,

  input  logic        core3_lk0_req_valid,
  output logic        core3_lk0_req_ready,
  input  logic [47:0] core3_lk0_req,
  output logic        core3_lk0_rsp_valid,
  output logic [9:0]  core3_lk0_rsp,
  input  logic        core3_lk1_req_valid,
  output logic        core3_lk1_req_ready,
  input  logic [47:0] core3_lk1_req,
  output logic        core3_lk1_rsp_valid,
  output logic [9:0]  core3_lk1_rsp,
  output logic        core3_miss_valid,
  input  logic        core3_miss_ready,
  output logic [46:0] core3_miss,
  input  logic        core3_fill_valid,
  output logic        core3_fill_ready,
  input  logic [45:0] core3_fill,
  input  logic        core3_ks_valid,
  output logic        core3_ks_ready,
  input  logic [45:0] core3_ks,
  output logic        core3_ks_done,

  input  logic        core4_lk0_req_valid,
  output logic        core4_lk0_req_ready,
  input  logic [47:0] core4_lk0_req,
  output logic        core4_lk0_rsp_valid,
  output logic [9:0]  core4_lk0_rsp,
  input  logic        core4_lk1_req_valid,
  output logic        core4_lk1_req_ready,
  input  logic [47:0] core4_lk1_req,
  output logic        core4_lk1_rsp_valid,
  output logic [9:0]  core4_lk1_rsp,
  output logic        core4_miss_valid,
  input  logic        core4_miss_ready,
  output logic [46:0] core4_miss,
  input  logic        core4_fill_valid,
  output logic        core4_fill_ready,
  input  logic [45:0] core4_fill,
  input  logic        core4_ks_valid,
  output logic        core4_ks_ready,
  input  logic [45:0] core4_ks,
  output logic        core4_ks_done,

  input  logic        core5_lk0_req_valid,
  output logic        core5_lk0_req_ready,
  input  logic [47:0] core5_lk0_req,
  output logic        core5_lk0_rsp_valid,
  output logic [9:0]  core5_lk0_rsp,
  input  logic        core5_lk1_req_valid,
  output logic        core5_lk1_req_ready,
  input  logic [47:0] core5_lk1_req,
  output logic        core5_lk1_rsp_valid,
  output logic [9:0]  core5_lk1_rsp,
  output logic        core5_miss_valid,
  input  logic        core5_miss_ready,
  output logic [46:0] core5_miss,
  input  logic        core5_fill_valid,
  output logic        core5_fill_ready,
  input  logic [45:0] core5_fill,
  input  logic        core5_ks_valid,
  output logic        core5_ks_ready,
  input  logic [45:0] core5_ks,
  output logic        core5_ks_done,

  input  logic        core6_lk0_req_valid,
  output logic        core6_lk0_req_ready,
  input  logic [47:0] core6_lk0_req,
  output logic        core6_lk0_rsp_valid,
  output logic [9:0]  core6_lk0_rsp,
  input  logic        core6_lk1_req_valid,
  output logic        core6_lk1_req_ready,
  input  logic [47:0] core6_lk1_req,
  output logic        core6_lk1_rsp_valid,
  output logic [9:0]  core6_lk1_rsp,
  output logic        core6_miss_valid,
  input  logic        core6_miss_ready,
  output logic [46:0] core6_miss,
  input  logic        core6_fill_valid,
  output logic        core6_fill_ready,
  input  logic [45:0] core6_fill,
  input  logic        core6_ks_valid,
  output logic        core6_ks_ready,
  input  logic [45:0] core6_ks,
  output logic        core6_ks_done,

  input  logic        core7_lk0_req_valid,
  output logic        core7_lk0_req_ready,
  input  logic [47:0] core7_lk0_req,
  output logic        core7_lk0_rsp_valid,
  output logic [9:0]  core7_lk0_rsp,
  input  logic        core7_lk1_req_valid,
  output logic        core7_lk1_req_ready,
  input  logic [47:0] core7_lk1_req,
  output logic        core7_lk1_rsp_valid,
  output logic [9:0]  core7_lk1_rsp,
  output logic        core7_miss_valid,
  input  logic        core7_miss_ready,
  output logic [46:0] core7_miss,
  input  logic        core7_fill_valid,
  output logic        core7_fill_ready,
  input  logic [45:0] core7_fill,
  input  logic        core7_ks_valid,
  output logic        core7_ks_ready,
  input  logic [45:0] core7_ks,
  output logic        core7_ks_done,

  output logic        kc_valid,
  input  logic        kc_ready,
  output logic [45:0] kc_data,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  // ==========================================================================
  // Test controls
  // ==========================================================================

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The top's own chains are stitched by the flow.
  assign scan_out[4:0] = 5'd0;

  // unread by design
  logic unused_inputs;

  assign unused_inputs = ^{ahb_trans[0], ahb_burst, ahb_prot, ahb_wdata[31:1], scan_in[4:0]};

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ahb_rst_n;
  logic pipe_rst_n;

  rst_sync u_core_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  rst_sync u_ahb_rst_sync (
    .clk         (hclk),
    .rst_n_async (hrst_n),
    .test_mode   (test_mode),
    .rst_n       (ahb_rst_n)
  );

  rst_pipe u_rst_pipe (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst_n    (pipe_rst_n)
  );

  // ==========================================================================
  // Key-set ports
  // ==========================================================================

  logic [7:0]       ks_valid;
  logic [7:0]       ks_ready;
  logic [7:0][45:0] ks;
  logic [7:0]       ks_done;

  assign ks_valid[0]    = core0_ks_valid;
  assign ks[0]          = core0_ks;
  assign core0_ks_ready = ks_ready[0];
  assign core0_ks_done  = ks_done[0];

  assign ks_valid[1]    = core1_ks_valid;
  assign ks[1]          = core1_ks;
  assign core1_ks_ready = ks_ready[1];
  assign core1_ks_done  = ks_done[1];

  assign ks_valid[2]    = core2_ks_valid;
  assign ks[2]          = core2_ks;
  assign core2_ks_ready = ks_ready[2];
  assign core2_ks_done  = ks_done[2];

  assign ks_valid[3]    = core3_ks_valid;
  assign ks[3]          = core3_ks;
  assign core3_ks_ready = ks_ready[3];
  assign core3_ks_done  = ks_done[3];

  assign ks_valid[4]    = core4_ks_valid;
  assign ks[4]          = core4_ks;
  assign core4_ks_ready = ks_ready[4];
  assign core4_ks_done  = ks_done[4];

  assign ks_valid[5]    = core5_ks_valid;
  assign ks[5]          = core5_ks;
  assign core5_ks_ready = ks_ready[5];
  assign core5_ks_done  = ks_done[5];

  assign ks_valid[6]    = core6_ks_valid;
  assign ks[6]          = core6_ks;
  assign core6_ks_ready = ks_ready[6];
  assign core6_ks_done  = ks_done[6];

  assign ks_valid[7]    = core7_ks_valid;
  assign ks[7]          = core7_ks;
  assign core7_ks_ready = ks_ready[7];
  assign core7_ks_done  = ks_done[7];

  // ==========================================================================
  // Key-change loop
  // ==========================================================================

  logic [7:0]       request_valid;
  logic [7:0][45:0] request;
  logic [7:0]       take;

  logic [7:0]       kcb_valid;
  logic [7:0][45:0] kcb_data;
  logic [7:0]       kcb_commit;
  logic [7:0][2:0]  kcb_commit_core;

  logic [7:0]       kack;
  logic [7:0]       kack_perr;
  logic [7:0]       ack;
  logic [7:0]       ack_perr;

  logic             grant_valid;
  logic [45:0]      grant_data;
  logic [2:0]       grant_core;
  logic             complete;
  logic [7:0]       complete_perr;
  logic [2:0]       outstanding;
  logic [2:0]       outstanding_relay;
  logic             hold;
  logic             hold_relay;

  logic             commit_issued;
  logic [2:0]       commit_core;
  logic             committed;
  logic             perr_valid;
  logic [7:0]       perr_flags;

  for (genvar core = 0; core < 8; core++) begin : g_ks_in
    ks_in #(
      .INDEX (3'(core))
    ) u_ks_in (
      .clk           (clk),
      .rst_n         (pipe_rst_n),
      .test_enable   (test_enable),
      .ks_valid      (ks_valid[core]),
      .ks_ready      (ks_ready[core]),
      .ks            (ks[core]),
      .ks_done       (ks_done[core]),
      .request_valid (request_valid[core]),
      .request       (request[core]),
      .take          (take[core]),
      .commit        (kcb_commit[core]),
      .commit_core   (kcb_commit_core[core])
    );
  end

  ks_arb u_ks_arb (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .test_enable   (test_enable),
    .request_valid (request_valid),
    .request       (request),
    .take          (take),
    .ack           (ack),
    .ack_perr      (ack_perr),
    .hold          (hold_relay),
    .commit_issued (commit_issued),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .grant_core    (grant_core),
    .complete      (complete),
    .complete_perr (complete_perr),
    .outstanding   (outstanding)
  );

  kc_bcast u_kc_bcast (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .test_enable     (test_enable),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .commit_issued   (commit_issued),
    .commit_core     (commit_core),
    .kcb_valid       (kcb_valid),
    .kcb_data        (kcb_data),
    .kcb_commit      (kcb_commit),
    .kcb_commit_core (kcb_commit_core)
  );

  kc_ack u_kc_ack (
    .clk         (clk),
    .rst_n       (pipe_rst_n),
    .test_enable (test_enable),
    .kack        (kack),
    .kack_perr   (kack_perr),
    .ack         (ack),
    .ack_perr    (ack_perr)
  );

  // ==========================================================================
  // Commit and registers, west end
  // ==========================================================================

  kc_commit u_kc_commit (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .test_enable       (test_enable),
    .complete          (complete),
    .complete_perr     (complete_perr),
    .grant_data        (grant_data),
    .grant_core        (grant_core),
    .kc_valid          (kc_valid),
    .kc_ready          (kc_ready),
    .kc_data           (kc_data),
    .commit_issued     (commit_issued),
    .commit_core       (commit_core),
    .committed         (committed),
    .perr_valid        (perr_valid),
    .perr_flags        (perr_flags),
    .hold              (hold),
    .hold_relay        (hold_relay),
    .outstanding       (outstanding),
    .outstanding_relay (outstanding_relay)
  );

  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic        access_write_bit;
  logic [31:0] access_read_data;

  regs u_regs (
    .clk         (clk),
    .rst_n       (pipe_rst_n),
    .test_enable (test_enable),
    .access      (access),
    .write       (access_write),
    .address     (access_address),
    .write_bit   (access_write_bit),
    .read_data   (access_read_data),
    .hold        (hold),
    .outstanding (outstanding_relay),
    .kc_valid    (kc_valid),
    .kc_ready    (kc_ready),
    .perr_valid  (perr_valid),
    .perr_flags  (perr_flags),
    .committed   (committed)
  );

  // ==========================================================================
  // AHB front end
  // ==========================================================================

  logic        request_h;
  logic [9:0]  request_address_h;
  logic        request_write_h;
  logic        request_write_bit_h;
  logic        acknowledge_h;
  logic        core_up_h;
  logic        settled_h;
  logic [31:0] response_data;

  ahb_cdc u_ahb_cdc (
    .hclk              (hclk),
    .hrst_n            (ahb_rst_n),
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .test_enable       (test_enable),
    .request           (request_h),
    .request_address   (request_address_h),
    .request_write     (request_write_h),
    .request_write_bit (request_write_bit_h),
    .acknowledge       (acknowledge_h),
    .core_up           (core_up_h),
    .settled           (settled_h),
    .response_data     (response_data),
    .access            (access),
    .address           (access_address),
    .write             (access_write),
    .write_bit         (access_write_bit),
    .read_data         (access_read_data)
  );

  ahb_if u_ahb_if (
    .hclk              (hclk),
    .hrst_n            (ahb_rst_n),
    .test_enable       (test_enable),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_active        (ahb_trans[1]),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata_lsb     (ahb_wdata[0]),
    .ahb_ready         (ahb_ready),
    .ahb_rdata         (ahb_rdata),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .request           (request_h),
    .request_address   (request_address_h),
    .request_write     (request_write_h),
    .request_write_bit (request_write_bit_h),
    .acknowledge       (acknowledge_h),
    .core_up           (core_up_h),
    .settled           (settled_h),
    .response_data     (response_data)
  );

  // ==========================================================================
  // Partition copies
  // ==========================================================================

  skc_part u_part0 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core0_lk0_req_valid),
    .lk0_req_ready (core0_lk0_req_ready),
    .lk0_req       (core0_lk0_req),
    .lk0_rsp_valid (core0_lk0_rsp_valid),
    .lk0_rsp       (core0_lk0_rsp),
    .lk1_req_valid (core0_lk1_req_valid),
    .lk1_req_ready (core0_lk1_req_ready),
    .lk1_req       (core0_lk1_req),
    .lk1_rsp_valid (core0_lk1_rsp_valid),
    .lk1_rsp       (core0_lk1_rsp),
    .miss_valid    (core0_miss_valid),
    .miss_ready    (core0_miss_ready),
    .miss          (core0_miss),
    .fill_valid    (core0_fill_valid),
    .fill_ready    (core0_fill_ready),
    .fill          (core0_fill),
    .kcb_valid     (kcb_valid[0]),
    .kcb_data      (kcb_data[0]),
    .kcb_commit    (kcb_commit[0]),
    .kack          (kack[0]),
    .kack_perr     (kack_perr[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8:5]),
    .scan_out      (scan_out[8:5])
  );

  skc_part u_part1 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core1_lk0_req_valid),
    .lk0_req_ready (core1_lk0_req_ready),
    .lk0_req       (core1_lk0_req),
    .lk0_rsp_valid (core1_lk0_rsp_valid),
    .lk0_rsp       (core1_lk0_rsp),
    .lk1_req_valid (core1_lk1_req_valid),
    .lk1_req_ready (core1_lk1_req_ready),
    .lk1_req       (core1_lk1_req),
    .lk1_rsp_valid (core1_lk1_rsp_valid),
    .lk1_rsp       (core1_lk1_rsp),
    .miss_valid    (core1_miss_valid),
    .miss_ready    (core1_miss_ready),
    .miss          (core1_miss),
    .fill_valid    (core1_fill_valid),
    .fill_ready    (core1_fill_ready),
    .fill          (core1_fill),
    .kcb_valid     (kcb_valid[1]),
    .kcb_data      (kcb_data[1]),
    .kcb_commit    (kcb_commit[1]),
    .kack          (kack[1]),
    .kack_perr     (kack_perr[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[12:9]),
    .scan_out      (scan_out[12:9])
  );

  skc_part u_part2 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core2_lk0_req_valid),
    .lk0_req_ready (core2_lk0_req_ready),
    .lk0_req       (core2_lk0_req),
    .lk0_rsp_valid (core2_lk0_rsp_valid),
    .lk0_rsp       (core2_lk0_rsp),
    .lk1_req_valid (core2_lk1_req_valid),
    .lk1_req_ready (core2_lk1_req_ready),
    .lk1_req       (core2_lk1_req),
    .lk1_rsp_valid (core2_lk1_rsp_valid),
    .lk1_rsp       (core2_lk1_rsp),
    .miss_valid    (core2_miss_valid),
    .miss_ready    (core2_miss_ready),
    .miss          (core2_miss),
    .fill_valid    (core2_fill_valid),
    .fill_ready    (core2_fill_ready),
    .fill          (core2_fill),
    .kcb_valid     (kcb_valid[2]),
    .kcb_data      (kcb_data[2]),
    .kcb_commit    (kcb_commit[2]),
    .kack          (kack[2]),
    .kack_perr     (kack_perr[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[16:13]),
    .scan_out      (scan_out[16:13])
  );

  skc_part u_part3 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core3_lk0_req_valid),
    .lk0_req_ready (core3_lk0_req_ready),
    .lk0_req       (core3_lk0_req),
    .lk0_rsp_valid (core3_lk0_rsp_valid),
    .lk0_rsp       (core3_lk0_rsp),
    .lk1_req_valid (core3_lk1_req_valid),
    .lk1_req_ready (core3_lk1_req_ready),
    .lk1_req       (core3_lk1_req),
    .lk1_rsp_valid (core3_lk1_rsp_valid),
    .lk1_rsp       (core3_lk1_rsp),
    .miss_valid    (core3_miss_valid),
    .miss_ready    (core3_miss_ready),
    .miss          (core3_miss),
    .fill_valid    (core3_fill_valid),
    .fill_ready    (core3_fill_ready),
    .fill          (core3_fill),
    .kcb_valid     (kcb_valid[3]),
    .kcb_data      (kcb_data[3]),
    .kcb_commit    (kcb_commit[3]),
    .kack          (kack[3]),
    .kack_perr     (kack_perr[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[20:17]),
    .scan_out      (scan_out[20:17])
  );

  skc_part u_part4 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core4_lk0_req_valid),
    .lk0_req_ready (core4_lk0_req_ready),
    .lk0_req       (core4_lk0_req),
    .lk0_rsp_valid (core4_lk0_rsp_valid),
    .lk0_rsp       (core4_lk0_rsp),
    .lk1_req_valid (core4_lk1_req_valid),
    .lk1_req_ready (core4_lk1_req_ready),
    .lk1_req       (core4_lk1_req),
    .lk1_rsp_valid (core4_lk1_rsp_valid),
    .lk1_rsp       (core4_lk1_rsp),
    .miss_valid    (core4_miss_valid),
    .miss_ready    (core4_miss_ready),
    .miss          (core4_miss),
    .fill_valid    (core4_fill_valid),
    .fill_ready    (core4_fill_ready),
    .fill          (core4_fill),
    .kcb_valid     (kcb_valid[4]),
    .kcb_data      (kcb_data[4]),
    .kcb_commit    (kcb_commit[4]),
    .kack          (kack[4]),
    .kack_perr     (kack_perr[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[24:21]),
    .scan_out      (scan_out[24:21])
  );

  skc_part u_part5 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core5_lk0_req_valid),
    .lk0_req_ready (core5_lk0_req_ready),
    .lk0_req       (core5_lk0_req),
    .lk0_rsp_valid (core5_lk0_rsp_valid),
    .lk0_rsp       (core5_lk0_rsp),
    .lk1_req_valid (core5_lk1_req_valid),
    .lk1_req_ready (core5_lk1_req_ready),
    .lk1_req       (core5_lk1_req),
    .lk1_rsp_valid (core5_lk1_rsp_valid),
    .lk1_rsp       (core5_lk1_rsp),
    .miss_valid    (core5_miss_valid),
    .miss_ready    (core5_miss_ready),
    .miss          (core5_miss),
    .fill_valid    (core5_fill_valid),
    .fill_ready    (core5_fill_ready),
    .fill          (core5_fill),
    .kcb_valid     (kcb_valid[5]),
    .kcb_data      (kcb_data[5]),
    .kcb_commit    (kcb_commit[5]),
    .kack          (kack[5]),
    .kack_perr     (kack_perr[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[28:25]),
    .scan_out      (scan_out[28:25])
  );

  skc_part u_part6 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core6_lk0_req_valid),
    .lk0_req_ready (core6_lk0_req_ready),
    .lk0_req       (core6_lk0_req),
    .lk0_rsp_valid (core6_lk0_rsp_valid),
    .lk0_rsp       (core6_lk0_rsp),
    .lk1_req_valid (core6_lk1_req_valid),
    .lk1_req_ready (core6_lk1_req_ready),
    .lk1_req       (core6_lk1_req),
    .lk1_rsp_valid (core6_lk1_rsp_valid),
    .lk1_rsp       (core6_lk1_rsp),
    .miss_valid    (core6_miss_valid),
    .miss_ready    (core6_miss_ready),
    .miss          (core6_miss),
    .fill_valid    (core6_fill_valid),
    .fill_ready    (core6_fill_ready),
    .fill          (core6_fill),
    .kcb_valid     (kcb_valid[6]),
    .kcb_data      (kcb_data[6]),
    .kcb_commit    (kcb_commit[6]),
    .kack          (kack[6]),
    .kack_perr     (kack_perr[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[32:29]),
    .scan_out      (scan_out[32:29])
  );

  skc_part u_part7 (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .lk0_req_valid (core7_lk0_req_valid),
    .lk0_req_ready (core7_lk0_req_ready),
    .lk0_req       (core7_lk0_req),
    .lk0_rsp_valid (core7_lk0_rsp_valid),
    .lk0_rsp       (core7_lk0_rsp),
    .lk1_req_valid (core7_lk1_req_valid),
    .lk1_req_ready (core7_lk1_req_ready),
    .lk1_req       (core7_lk1_req),
    .lk1_rsp_valid (core7_lk1_rsp_valid),
    .lk1_rsp       (core7_lk1_rsp),
    .miss_valid    (core7_miss_valid),
    .miss_ready    (core7_miss_ready),
    .miss          (core7_miss),
    .fill_valid    (core7_fill_valid),
    .fill_ready    (core7_fill_ready),
    .fill          (core7_fill),
    .kcb_valid     (kcb_valid[7]),
    .kcb_data      (kcb_data[7]),
    .kcb_commit    (kcb_commit[7]),
    .kack          (kack[7]),
    .kack_perr     (kack_perr[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[36:33]),
    .scan_out      (scan_out[36:33])
  );

endmodule
