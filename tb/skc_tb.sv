// ============================================================================
// skc_tb.sv  Self-checking top-level testbench of skc_top
// ============================================================================

`timescale 1ns/1ps

module skc_tb;

  import skc_bench_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  clk_period  = 1.25;
  real  hclk_period = 2.5;
  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic rst_n       = 1'b0;
  logic hrst_n      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts out of phase with clk, since the two are asynchronous
  initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic        lk_req_valid [8][2];
  logic        lk_req_ready [8][2];
  logic [47:0] lk_req       [8][2];
  logic        lk_rsp_valid [8][2];
  logic [9:0]  lk_rsp       [8][2];
  logic        miss_valid   [8];
  logic        miss_ready   [8];
  logic [46:0] miss         [8];
  logic        fill_valid   [8];
  logic        fill_ready   [8];
  logic [45:0] fill         [8];
  logic        ks_valid     [8];
  logic        ks_ready     [8];
  logic [45:0] ks           [8];
  logic        ks_done      [8];

  logic        kc_valid;
  logic        kc_ready;
  logic [45:0] kc_data;

  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [36:0] scan_in   = '0;
  logic [36:0] scan_out;

  skc_top dut (
    .core0_lk0_req_valid   (lk_req_valid[0][0]),
    .core0_lk0_req_ready   (lk_req_ready[0][0]),
    .core0_lk0_req         (lk_req[0][0]),
    .core0_lk0_rsp_valid   (lk_rsp_valid[0][0]),
    .core0_lk0_rsp         (lk_rsp[0][0]),
    .core0_lk1_req_valid   (lk_req_valid[0][1]),
    .core0_lk1_req_ready   (lk_req_ready[0][1]),
    .core0_lk1_req         (lk_req[0][1]),
    .core0_lk1_rsp_valid   (lk_rsp_valid[0][1]),
    .core0_lk1_rsp         (lk_rsp[0][1]),
    .core0_miss_valid      (miss_valid[0]),
    .core0_miss_ready      (miss_ready[0]),
    .core0_miss            (miss[0]),
    .core0_fill_valid      (fill_valid[0]),
    .core0_fill_ready      (fill_ready[0]),
    .core0_fill            (fill[0]),
    .core0_ks_valid        (ks_valid[0]),
    .core0_ks_ready        (ks_ready[0]),
    .core0_ks              (ks[0]),
    .core0_ks_done         (ks_done[0]),
    .core1_lk0_req_valid   (lk_req_valid[1][0]),
    .core1_lk0_req_ready   (lk_req_ready[1][0]),
    .core1_lk0_req         (lk_req[1][0]),
    .core1_lk0_rsp_valid   (lk_rsp_valid[1][0]),
    .core1_lk0_rsp         (lk_rsp[1][0]),
    .core1_lk1_req_valid   (lk_req_valid[1][1]),
    .core1_lk1_req_ready   (lk_req_ready[1][1]),
    .core1_lk1_req         (lk_req[1][1]),
    .core1_lk1_rsp_valid   (lk_rsp_valid[1][1]),
    .core1_lk1_rsp         (lk_rsp[1][1]),
    .core1_miss_valid      (miss_valid[1]),
    .core1_miss_ready      (miss_ready[1]),
    .core1_miss            (miss[1]),
    .core1_fill_valid      (fill_valid[1]),
    .core1_fill_ready      (fill_ready[1]),
    .core1_fill            (fill[1]),
    .core1_ks_valid        (ks_valid[1]),
    .core1_ks_ready        (ks_ready[1]),
    .core1_ks              (ks[1]),
    .core1_ks_done         (ks_done[1]),
    .core2_lk0_req_valid   (lk_req_valid[2][0]),
    .core2_lk0_req_ready   (lk_req_ready[2][0]),
    .core2_lk0_req         (lk_req[2][0]),
    .core2_lk0_rsp_valid   (lk_rsp_valid[2][0]),
    .core2_lk0_rsp         (lk_rsp[2][0]),
    .core2_lk1_req_valid   (lk_req_valid[2][1]),
    .core2_lk1_req_ready   (lk_req_ready[2][1]),
    .core2_lk1_req         (lk_req[2][1]),
    .core2_lk1_rsp_valid   (lk_rsp_valid[2][1]),
    .core2_lk1_rsp         (lk_rsp[2][1]),
    .core2_miss_valid      (miss_valid[2]),
    .core2_miss_ready      (miss_ready[2]),
    .core2_miss            (miss[2]),
    .core2_fill_valid      (fill_valid[2]),
    .core2_fill_ready      (fill_ready[2]),
    .core2_fill            (fill[2]),
    .core2_ks_valid        (ks_valid[2]),
    .core2_ks_ready        (ks_ready[2]),
    .core2_ks              (ks[2]),
    .core2_ks_done         (ks_done[2]),
    .core3_lk0_req_valid   (lk_req_valid[3][0]),
    .core3_lk0_req_ready   (lk_req_ready[3][0]),
    .core3_lk0_req         (lk_req[3][0]),
    .core3_lk0_rsp_valid   (lk_rsp_valid[3][0]),
    .core3_lk0_rsp         (lk_rsp[3][0]),
    .core3_lk1_req_valid   (lk_req_valid[3][1]),
    .core3_lk1_req_ready   (lk_req_ready[3][1]),
    .core3_lk1_req         (lk_req[3][1]),
    .core3_lk1_rsp_valid   (lk_rsp_valid[3][1]),
    .core3_lk1_rsp         (lk_rsp[3][1]),
    .core3_miss_valid      (miss_valid[3]),
    .core3_miss_ready      (miss_ready[3]),
    .core3_miss            (miss[3]),
    .core3_fill_valid      (fill_valid[3]),
    .core3_fill_ready      (fill_ready[3]),
    .core3_fill            (fill[3]),
    .core3_ks_valid        (ks_valid[3]),
    .core3_ks_ready        (ks_ready[3]),
    .core3_ks              (ks[3]),
    .core3_ks_done         (ks_done[3]),
    .core4_lk0_req_valid   (lk_req_valid[4][0]),
    .core4_lk0_req_ready   (lk_req_ready[4][0]),
    .core4_lk0_req         (lk_req[4][0]),
    .core4_lk0_rsp_valid   (lk_rsp_valid[4][0]),
    .core4_lk0_rsp         (lk_rsp[4][0]),
    .core4_lk1_req_valid   (lk_req_valid[4][1]),
    .core4_lk1_req_ready   (lk_req_ready[4][1]),
    .core4_lk1_req         (lk_req[4][1]),
    .core4_lk1_rsp_valid   (lk_rsp_valid[4][1]),
    .core4_lk1_rsp         (lk_rsp[4][1]),
    .core4_miss_valid      (miss_valid[4]),
    .core4_miss_ready      (miss_ready[4]),
    .core4_miss            (miss[4]),
    .core4_fill_valid      (fill_valid[4]),
    .core4_fill_ready      (fill_ready[4]),
    .core4_fill            (fill[4]),
    .core4_ks_valid        (ks_valid[4]),
    .core4_ks_ready        (ks_ready[4]),
    .core4_ks              (ks[4]),
    .core4_ks_done         (ks_done[4]),
    .core5_lk0_req_valid   (lk_req_valid[5][0]),
    .core5_lk0_req_ready   (lk_req_ready[5][0]),
    .core5_lk0_req         (lk_req[5][0]),
    .core5_lk0_rsp_valid   (lk_rsp_valid[5][0]),
    .core5_lk0_rsp         (lk_rsp[5][0]),
    .core5_lk1_req_valid   (lk_req_valid[5][1]),
    .core5_lk1_req_ready   (lk_req_ready[5][1]),
    .core5_lk1_req         (lk_req[5][1]),
    .core5_lk1_rsp_valid   (lk_rsp_valid[5][1]),
    .core5_lk1_rsp         (lk_rsp[5][1]),
    .core5_miss_valid      (miss_valid[5]),
    .core5_miss_ready      (miss_ready[5]),
    .core5_miss            (miss[5]),
    .core5_fill_valid      (fill_valid[5]),
    .core5_fill_ready      (fill_ready[5]),
    .core5_fill            (fill[5]),
    .core5_ks_valid        (ks_valid[5]),
    .core5_ks_ready        (ks_ready[5]),
    .core5_ks              (ks[5]),
    .core5_ks_done         (ks_done[5]),
    .core6_lk0_req_valid   (lk_req_valid[6][0]),
    .core6_lk0_req_ready   (lk_req_ready[6][0]),
    .core6_lk0_req         (lk_req[6][0]),
    .core6_lk0_rsp_valid   (lk_rsp_valid[6][0]),
    .core6_lk0_rsp         (lk_rsp[6][0]),
    .core6_lk1_req_valid   (lk_req_valid[6][1]),
    .core6_lk1_req_ready   (lk_req_ready[6][1]),
    .core6_lk1_req         (lk_req[6][1]),
    .core6_lk1_rsp_valid   (lk_rsp_valid[6][1]),
    .core6_lk1_rsp         (lk_rsp[6][1]),
    .core6_miss_valid      (miss_valid[6]),
    .core6_miss_ready      (miss_ready[6]),
    .core6_miss            (miss[6]),
    .core6_fill_valid      (fill_valid[6]),
    .core6_fill_ready      (fill_ready[6]),
    .core6_fill            (fill[6]),
    .core6_ks_valid        (ks_valid[6]),
    .core6_ks_ready        (ks_ready[6]),
    .core6_ks              (ks[6]),
    .core6_ks_done         (ks_done[6]),
    .core7_lk0_req_valid   (lk_req_valid[7][0]),
    .core7_lk0_req_ready   (lk_req_ready[7][0]),
    .core7_lk0_req         (lk_req[7][0]),
    .core7_lk0_rsp_valid   (lk_rsp_valid[7][0]),
    .core7_lk0_rsp         (lk_rsp[7][0]),
    .core7_lk1_req_valid   (lk_req_valid[7][1]),
    .core7_lk1_req_ready   (lk_req_ready[7][1]),
    .core7_lk1_req         (lk_req[7][1]),
    .core7_lk1_rsp_valid   (lk_rsp_valid[7][1]),
    .core7_lk1_rsp         (lk_rsp[7][1]),
    .core7_miss_valid      (miss_valid[7]),
    .core7_miss_ready      (miss_ready[7]),
    .core7_miss            (miss[7]),
    .core7_fill_valid      (fill_valid[7]),
    .core7_fill_ready      (fill_ready[7]),
    .core7_fill            (fill[7]),
    .core7_ks_valid        (ks_valid[7]),
    .core7_ks_ready        (ks_ready[7]),
    .core7_ks              (ks[7]),
    .core7_ks_done         (ks_done[7]),
    .clk                   (clk),
    .hclk                  (hclk),
    .rst_n                 (rst_n),
    .hrst_n                (hrst_n),
    .kc_valid              (kc_valid),
    .kc_ready              (kc_ready),
    .kc_data               (kc_data),
    .ahb_sel               (ahb_sel),
    .ahb_addr              (ahb_addr),
    .ahb_trans             (ahb_trans),
    .ahb_write             (ahb_write),
    .ahb_size              (ahb_size),
    .ahb_burst             (ahb_burst),
    .ahb_prot              (ahb_prot),
    .ahb_wdata             (ahb_wdata),
    .ahb_ready             (ahb_ready),
    .ahb_rdata             (ahb_rdata),
    .ahb_readyout          (ahb_readyout),
    .ahb_resp              (ahb_resp),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  Scoreboard sb;
  string     test_name;
  int        seed;
  longint    cycle;
  longint    limit_cycles;
  longint    case_start;

  // reset tracking
  longint    reset_fall;
  longint    reset_rise;
  bit        reset_seen;
  bit        port_idle [8][2];
  longint    last_fill [8];

  // traffic settings
  bit        traffic_on [8];
  int        rate       [8];
  bit        split      [8];
  int        store_pct  [8];
  int        probe_pct  [8];
  int        bad_pmil   [8];
  bit        peak_mode;
  int        key_pct;
  bit        key_on;
  int        fill_min   [8];
  int        fill_max   [8];
  int        miss_ready_pct  [8];
  int        miss_ready_mode [8];
  int        miss_ready_force[8];
  int        kc_ready_pct;
  int        kc_ready_force;

  class FrameList;
    frame_t items[$];
  endclass

  class RequestQueue;
    logic [47:0] items[$];
  endclass

  class FillQueue;
    frame_t frame[$];
    kbyte_t value[$];
    longint due[$];
  endclass

  class KeyQueue;
    logic [45:0] items[$];
  endclass

  FrameList    pool       [8][2];
  FrameList    hot        [8][2];
  FrameList    key_pool;
  RequestQueue directed   [8][2];
  FillQueue    fills      [8];
  KeyQueue     key_queue  [8];

  // AHB master
  bit          ahb_dphase;
  bit          ahb_checks;
  bit          ahb_trace;

  assign ahb_ready = ahb_dphase ? ahb_readyout : 1'b1;

  // ==========================================================================
  // Frames, requests and key sets
  // ==========================================================================

  function automatic frame_t make_frame(int tag, int set, int bank);
    logic [29:0] tag_bits;
    logic [7:0]  set_bits;
    tag_bits = 30'(tag);
    set_bits = 8'(set);
    return {tag_bits, set_bits, 1'(bank)};
  endfunction

  function automatic logic [47:0] simple_request(frame_t frame, bit store, bit probe, logic [3:0] access_key);
    return make_request(frame, store, probe, access_key, 1'b0, 1'b0, 1'b0);
  endfunction

  function automatic logic [3:0] pick_access_key(frame_t frame);
    int roll;
    kbyte_t held;
    roll = $urandom_range(99);
    held = sb.mem_get(frame);
    if (roll < 45) return 4'd0;
    if (roll < 85) return held[6:3];
    return 4'($urandom_range(15));
  endfunction

  function automatic logic [47:0] random_request(int c, int p);
    int     bank;
    int     roll;
    frame_t frame;
    FrameList list;
    bit     store;
    bit     probe;

    bank = split[c] ? p : $urandom_range(1);
    list = peak_mode && hot[c][bank].items.size() != 0 ? hot[c][bank] : pool[c][bank];
    if (list.items.size() == 0) list = pool[c][bank];
    frame = list.items[$urandom_range(list.items.size() - 1)];
    roll  = $urandom_range(99);
    store = !peak_mode && roll < store_pct[c];
    probe = !store && roll < store_pct[c] + probe_pct[c];
    return make_request(frame, store, probe, peak_mode ? 4'd0 : pick_access_key(frame), $urandom_range(3) == 0,
                        $urandom_range(4) == 0, !peak_mode && $urandom_range(999) < bad_pmil[c]);
  endfunction

  function automatic bit key_frame_free(frame_t frame);
    if (sb.key_set_open(frame)) return 0;
    for (int c = 0; c < 8; c++) begin
      if (ks_valid[c] && ks[c][38:0] == frame) return 0;
      foreach (key_queue[c].items[i]) if (key_queue[c].items[i][38:0] == frame) return 0;
    end
    return 1;
  endfunction

  function automatic logic [45:0] random_key_set();
    frame_t frame;
    logic [3:0] key;
    for (int tries = 0; tries < 8; tries++) begin
      frame = key_pool.items[$urandom_range(key_pool.items.size() - 1)];
      if (key_frame_free(frame)) break;
    end
    key = 4'($urandom_range(15));
    return {key, 1'($urandom_range(1)), 1'($urandom_range(1)), 1'($urandom_range(1)), frame};
  endfunction

  function automatic int fills_open(int c);
    return fills[c].frame.size() + (fill_valid[c] ? 1 : 0);
  endfunction

  // ==========================================================================
  // Sampling, checking and driving on clk
  // ==========================================================================

  bit quiet;

  always @(posedge clk) begin
    cycle  = cycle + 1;
    sb.now = cycle;

    // reset edges
    if (!rst_n && (reset_fall < reset_rise || !reset_seen)) begin
      reset_fall = cycle;
      reset_seen = 1;
    end
    if (rst_n && reset_seen && reset_rise < reset_fall) reset_rise = cycle;
    quiet = !reset_seen || (cycle - reset_fall < 8);

    if (!quiet) begin
      check_reset_outputs();
      // of two misses answered together, the allocation is taken before the retry
      for (int c = 0; c < 8; c++) begin
        int first;
        first = (lk_rsp_valid[c][0] && lk_rsp[c][0] == 10'h3F8) ? 1 : 0;
        for (int k = 0; k < 2; k++) begin
          int p;
          p = first ^ k;
          if (lk_rsp_valid[c][p]) sb.copies[c].response(p, lk_rsp[c][p]);
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (miss_valid[c] && miss_ready[c] && !miss[c][46]) schedule_fill(c, miss[c][38:0]);
        sb.copies[c].miss_port(miss_valid[c], miss[c], miss_ready[c]);
      end
      for (int c = 0; c < 8; c++) begin
        if (fill_valid[c] && fill_ready[c]) begin
          sb.copies[c].fill_accepted(fill[c][38:0], fill[c][45:39]);
          last_fill[c] = cycle;
        end
      end
      for (int c = 0; c < 8; c++) begin
        for (int p = 0; p < 2; p++) begin
          if (lk_req_valid[c][p] && lk_req_ready[c][p]) sb.copies[c].accept(p, lk_req[c][p]);
          port_idle[c][p] = sb.copies[c].ports[p].request.size() == 0;
        end
      end
      for (int c = 0; c < 8; c++) sb.key_set_port(c, ks_valid[c], ks_ready[c], ks[c], ks_done[c], !rst_n || cycle - reset_rise < 300);
      sb.commit_port(kc_valid, kc_data, kc_ready);
      sb.tick();
    end

    // a core reset empties the cores' own queues as well
    if (!rst_n && cycle == reset_fall) begin
      sb.core_reset();
      for (int c = 0; c < 8; c++) begin
        fills[c].frame.delete();
        fills[c].value.delete();
        fills[c].due.delete();
        port_idle[c][0] = 0;
        port_idle[c][1] = 0;
      end
    end

    drive();

    if (cycle - case_start >= limit_cycles) begin
      $display("ERROR: watchdog, test %s still running in cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs held low in reset and through the SRAM sweep
  // --------------------------------------------------------------------------

  task automatic check_reset_outputs();
    bit in_reset;
    bit sweeping;
    in_reset = !rst_n;
    sweeping = rst_n && cycle - reset_rise < 256;
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        if ((in_reset || sweeping) && (lk_req_ready[c][p] || lk_rsp_valid[c][p]))
          sb.fail($sformatf("cycle %0d: core %0d lookup port %0d ready or response during reset or sweep", cycle, c, p));
        if (!in_reset && cycle - reset_rise > 300 && port_idle[c][p] && !lk_req_ready[c][p])
          sb.fail($sformatf("cycle %0d: core %0d lookup port %0d not ready with nothing outstanding", cycle, c, p));
      end
      if ((in_reset || sweeping) && (fill_ready[c] || miss_valid[c]))
        sb.fail($sformatf("cycle %0d: core %0d fill_ready or miss_valid during reset or sweep", cycle, c));
      if (!in_reset && cycle - reset_rise > 300 && cycle - last_fill[c] > 64 && !fill_ready[c])
        sb.fail($sformatf("cycle %0d: core %0d fill_ready low with no fill in progress", cycle, c));
      if (in_reset && (ks_ready[c] || ks_done[c]))
        sb.fail($sformatf("cycle %0d: core %0d ks_ready or ks_done during reset", cycle, c));
      if (!in_reset && cycle - reset_rise > 11 && sb.registered[c] == null && !ks_ready[c])
        sb.fail($sformatf("cycle %0d: core %0d ks_ready low with its request register free", cycle, c));
    end
    if (in_reset && kc_valid) sb.fail($sformatf("cycle %0d: kc_valid during reset", cycle));
  endtask

  // --------------------------------------------------------------------------
  // Memory side: fills after a delay
  // --------------------------------------------------------------------------

  // Memory reads the frame's byte when it takes the miss request, so a commit
  // accepted between that and the fill is missing from the fill.
  function automatic void schedule_fill(int c, frame_t frame);
    fills[c].frame.push_back(frame);
    fills[c].value.push_back(sb.mem_get(frame));
    fills[c].due.push_back(cycle + $urandom_range(fill_max[c], fill_min[c]));
  endfunction

  // --------------------------------------------------------------------------
  // Input drivers
  // --------------------------------------------------------------------------

  task automatic drive();
    for (int c = 0; c < 8; c++) begin

      // lookups
      for (int p = 0; p < 2; p++) begin
        if (!(lk_req_valid[c][p] && !lk_req_ready[c][p])) begin
          if (directed[c][p].items.size() != 0) begin
            lk_req_valid[c][p] <= 1'b1;
            lk_req[c][p]       <= directed[c][p].items.pop_front();
          end else if (traffic_on[c] && $urandom_range(99) < rate[c]) begin
            lk_req_valid[c][p] <= 1'b1;
            lk_req[c][p]       <= random_request(c, p);
          end else begin
            lk_req_valid[c][p] <= 1'b0;
          end
        end
      end

      // fills
      if (!(fill_valid[c] && !fill_ready[c])) begin
        int pick;
        pick = -1;
        foreach (fills[c].due[i]) begin
          if (fills[c].due[i] <= cycle && (pick < 0 || $urandom_range(1) == 0)) pick = i;
          if (i >= 3) break;
        end
        if (pick >= 0 && rst_n) begin
          fill_valid[c] <= 1'b1;
          fill[c]       <= {fills[c].value[pick], fills[c].frame[pick]};
          fills[c].frame.delete(pick);
          fills[c].value.delete(pick);
          fills[c].due.delete(pick);
        end else begin
          fill_valid[c] <= 1'b0;
        end
      end

      // miss port
      if (!rst_n || quiet) miss_ready[c] <= 1'b0;
      else if (miss_ready_force[c] >= 0) miss_ready[c] <= 1'(miss_ready_force[c]);
      else if (miss_ready_mode[c] == 1) miss_ready[c] <= fills_open(c) == 0 && !(miss_valid[c] && miss_ready[c] && !miss[c][46]);
      else miss_ready[c] <= $urandom_range(99) < miss_ready_pct[c];

      // key sets
      if (!(ks_valid[c] && !ks_ready[c])) begin
        if (key_queue[c].items.size() != 0) begin
          ks_valid[c] <= 1'b1;
          ks[c]       <= key_queue[c].items.pop_front();
        end else if (key_on && $urandom_range(999) < key_pct) begin
          ks_valid[c] <= 1'b1;
          ks[c]       <= random_key_set();
        end else begin
          ks_valid[c] <= 1'b0;
        end
      end
    end

    if (!rst_n || quiet) kc_ready <= 1'b0;
    else if (kc_ready_force >= 0) kc_ready <= 1'(kc_ready_force);
    else kc_ready <= $urandom_range(99) < kc_ready_pct;
  endtask

  // ==========================================================================
  // AHB-Lite master on hclk
  // ==========================================================================

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_KSCOUNT = 12'h00C;

  longint hcycle;

  // clk cycle count at the hclk edge that ends a transfer's first data cycle
  longint ahb_data_start_cycle = -1;
  int     ahb_data_starts      = 0;
  bit     ahb_data_first       = 0;

  // Transfers are queued by the tests and driven by one clocked process, so
  // that the bus is sampled and driven like the design's own flops.
  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;

  ahb_state_t  ahb_state;
  bit          ahb_queue_write [$];
  logic [11:0] ahb_queue_address [$];
  logic [2:0]  ahb_queue_size [$];
  logic [31:0] ahb_queue_wdata [$];
  bit          ahb_current_write;
  logic [11:0] ahb_current_address;
  logic [31:0] ahb_current_wdata;
  int          ahb_waits;
  bit          ahb_error_first;
  longint      ahb_done;
  logic [31:0] ahb_result_data;
  bit          ahb_result_error;
  int          ahb_reset_cycles;
  bit          ahb_reset_active;

  // core reset timed in hclk cycles from the next address phase
  int          core_reset_delay  = -1;
  longint      core_reset_hcycle = -1;
  int          core_reset_left   = 0;

  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    if (ahb_trace) $display("AHB %0d cycle %0d sel %b trans %b addr %03h ready %b readyout %b resp %b rdata %08h state %0d hrst_n %b rst_n %b", hcycle, cycle, ahb_sel, ahb_trans, ahb_addr, ahb_ready, ahb_readyout, ahb_resp, ahb_rdata, ahb_state, hrst_n, rst_n);

    // with no data phase the slave must show ready and OKAY
    if (ahb_checks && ahb_state != AHB_DATA && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
      sb.fail($sformatf("hclk cycle %0d: ahb_readyout %b ahb_resp %b with no transfer in its data phase", hcycle, ahb_readyout, ahb_resp));
    end

    case (ahb_state)
      AHB_ADDRESS: begin
        ahb_data_first   = 1;
        ahb_sel         <= 1'b0;
        ahb_trans       <= 2'b00;
        ahb_wdata       <= ahb_current_write ? ahb_current_wdata : 32'd0;
        ahb_dphase      <= 1'b1;
        ahb_waits        = 0;
        ahb_error_first  = 0;
        ahb_state        = AHB_DATA;
      end
      AHB_DATA: begin
        if (ahb_data_first) begin
          ahb_data_start_cycle = cycle;
          ahb_data_starts++;
          ahb_data_first = 0;
        end
        if (ahb_readyout) begin
          ahb_result_data  = ahb_rdata;
          ahb_result_error = ahb_resp;
          if (ahb_resp && !ahb_error_first) sb.fail($sformatf("hclk cycle %0d: ERROR response to %03h without its first cycle", hcycle, ahb_current_address));
          if (!ahb_resp && ahb_error_first) sb.fail($sformatf("hclk cycle %0d: OKAY after an ERROR first cycle", hcycle));
          ahb_dphase <= 1'b0;
          ahb_state   = AHB_IDLE;
          ahb_done++;
        end else begin
          if (ahb_resp) ahb_error_first = 1;
          else if (ahb_error_first) sb.fail($sformatf("hclk cycle %0d: ERROR response dropped HRESP before its second cycle", hcycle));
          ahb_waits++;
          if (ahb_waits > 400) begin
            sb.fail($sformatf("hclk cycle %0d: AHB transfer to %03h never completed", hcycle, ahb_current_address));
            ahb_dphase <= 1'b0;
            ahb_state   = AHB_IDLE;
            ahb_result_error = 1;
            ahb_done++;
          end
        end
      end
      default: ;
    endcase

    // AHB reset: the next queued transfer goes out in the first cycle after it
    if (ahb_reset_cycles > 0 && ahb_state == AHB_IDLE) begin
      hrst_n <= 1'b0;
      ahb_reset_active = 1;
      ahb_reset_cycles--;
    end else if (ahb_reset_active) begin
      hrst_n <= 1'b1;
      ahb_reset_active = 0;
    end

    if (ahb_state == AHB_IDLE && !ahb_reset_active && ahb_reset_cycles == 0 && ahb_queue_write.size() != 0) begin
      ahb_current_write   = ahb_queue_write.pop_front();
      ahb_current_address = ahb_queue_address.pop_front();
      ahb_current_wdata   = ahb_queue_wdata.pop_front();
      ahb_sel   <= 1'b1;
      ahb_trans <= 2'b10;
      ahb_addr  <= ahb_current_address;
      ahb_write <= ahb_current_write;
      ahb_size  <= ahb_queue_size.pop_front();
      ahb_burst <= 3'b000;
      ahb_prot  <= 4'b0011;
      ahb_state  = AHB_ADDRESS;
      if (core_reset_delay >= 0) begin
        core_reset_hcycle = hcycle + core_reset_delay;
        core_reset_delay  = -1;
      end
    end

    if (core_reset_hcycle >= 0 && hcycle >= core_reset_hcycle) begin
      rst_n            <= 1'b0;
      core_reset_left   = 3;
      core_reset_hcycle = -1;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) rst_n <= 1'b1;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    longint ticket;
    ticket = ahb_done + ahb_queue_write.size() + (ahb_state != AHB_IDLE ? 1 : 0) + 1;
    ahb_queue_write.push_back(write);
    ahb_queue_address.push_back(address);
    ahb_queue_size.push_back(size);
    ahb_queue_wdata.push_back(wdata);
    while (ahb_done < ticket) @(posedge hclk);
    rdata = ahb_result_data;
    error = ahb_result_error;
  endtask

  // hold hrst_n low for some hclk cycles, then release it
  task automatic ahb_reset(int cycles);
    ahb_reset_cycles = cycles;
    while (ahb_reset_cycles != 0 || ahb_reset_active) @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 3'b010, 32'd0, data, error);
    if (error) sb.fail($sformatf("AHB read of %03h answered ERROR", address));
  endtask

  task automatic ahb_store(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, 3'b010, data, unused, error);
    if (error) sb.fail($sformatf("AHB write of %03h answered ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) sb.fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // the bench stops expecting a hold before the write that clears it
  task automatic set_hold(bit value);
    if (!value) sb.hold = 0;
    ahb_store(REG_CTRL, {31'd0, value});
    sb.hold       = value;
    sb.hold_since = cycle;
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit copy_busy(int c);
    if (directed[c][0].items.size() != 0 || directed[c][1].items.size() != 0) return 1;
    if (lk_req_valid[c][0] || lk_req_valid[c][1]) return 1;
    if (sb.copies[c].ports[0].request.size() != 0 || sb.copies[c].ports[1].request.size() != 0) return 1;
    if (fills_open(c) != 0) return 1;
    foreach (sb.copies[c].entries[i]) if (!sb.copies[c].entries[i].sent) return 1;
    return 0;
  endfunction

  function automatic bit keys_busy();
    for (int c = 0; c < 8; c++) if (ks_valid[c] || key_queue[c].items.size() != 0 || sb.registered[c] != null) return 1;
    return sb.granted.size() != 0 || sb.offered_set != null;
  endfunction

  // wait until every queue of the given copies has drained
  task automatic wait_idle(int copies_mask, int max_cycles);
    wait_drain(copies_mask, max_cycles, 1'b0);
  endtask

  // the same, and every key set committed
  task automatic wait_all(int max_cycles);
    wait_drain(8'hFF, max_cycles, 1'b1);
  endtask

  task automatic wait_drain(int copies_mask, int max_cycles, bit keys);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = keys && keys_busy();
      for (int c = 0; c < 8; c++) if (copies_mask[c] && copy_busy(c)) busy = 1;
      if (!busy) break;
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        sb.fail($sformatf("cycle %0d: traffic did not drain within %0d cycles", cycle, max_cycles));
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic push_lookup(int c, int p, logic [47:0] request);
    directed[c][p].items.push_back(request);
  endtask

  function automatic bit cached(int c, frame_t frame);
    FrameRec rec;
    if (!sb.copies[c].frames.exists(frame)) return 0;
    rec = sb.copies[c].frames[frame];
    sb.copies[c].settle(rec);
    return rec.steps.size() == 0 && rec.hyps.size() == 1 && rec.hyps[0].present;
  endfunction

  function automatic kbyte_t held_byte(int c, frame_t frame);
    return sb.copies[c].frames[frame].hyps[0].held;
  endfunction

  function automatic bit held_referenced(int c, frame_t frame);
    kbyte_t value;
    value = held_byte(c, frame);
    return value[1];
  endfunction

  task automatic bring_in(int c, frame_t frame, bit fetch);
    for (int tries = 0; tries < 12; tries++) begin
      if (cached(c, frame) && (!fetch || held_referenced(c, frame))) return;
      push_lookup(c, frame[0], simple_request(frame, 1'b0, !fetch, 4'd0));
      wait_idle(1 << c, 2000);
    end
    sb.fail($sformatf("copy %0d: frame %010h could not be brought in", c, frame));
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 8; c++) traffic_on[c] = 0;
    key_on = 0;
  endtask

  task automatic default_settings();
    for (int c = 0; c < 8; c++) begin
      traffic_on[c]       = 0;
      rate[c]             = 100;
      split[c]            = 0;
      store_pct[c]        = 25;
      probe_pct[c]        = 20;
      bad_pmil[c]         = 0;
      fill_min[c]         = 8;
      fill_max[c]         = 40;
      miss_ready_pct[c]   = 100;
      miss_ready_mode[c]  = 0;
      miss_ready_force[c] = -1;
    end
    peak_mode      = 0;
    key_on         = 0;
    key_pct        = 20;
    kc_ready_pct   = 100;
    kc_ready_force = -1;
  endtask

  // Frames: a shared group cached by every copy, a private group per copy,
  // and a few sets with six frames each, so that four ways overflow.
  task automatic build_pools(int shared_count, int private_count, int crowded_sets);
    key_pool.items.delete();
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 2; b++) begin
        pool[c][b].items.delete();
        for (int k = 0; k < shared_count; k++) pool[c][b].items.push_back(make_frame(100 + k, (k * 7 + b * 3) % 256, b));
        for (int k = 0; k < private_count; k++) pool[c][b].items.push_back(make_frame(1000 + c * 100 + k, (k * 5 + c * 11 + 1) % 256, b));
        for (int s = 0; s < crowded_sets; s++) begin
          for (int k = 0; k < 6; k++) pool[c][b].items.push_back(make_frame(50 + k + (c % 2) * 8, 200 + s, b));
        end
      end
    end
    for (int k = 0; k < shared_count; k++) begin
      key_pool.items.push_back(make_frame(100 + k, (k * 7) % 256, 0));
      key_pool.items.push_back(make_frame(100 + k, (k * 7 + 3) % 256, 1));
    end
  endtask

  // frames cached and referenced, so that fetches and probes change nothing
  task automatic build_hot();
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 2; b++) begin
        hot[c][b].items.delete();
        foreach (pool[c][b].items[i]) begin
          frame_t frame;
          frame = pool[c][b].items[i];
          if (frame[8:1] >= 8'd200 && frame[8:1] < 8'd210) continue;
          if (sb.copies[c].settled_referenced(frame)) hot[c][b].items.push_back(frame);
        end
      end
    end
  endtask

  `include "tb/skc_tb_tests.svh"
  `include "tb/skc_tb_revb.svh"

  // ==========================================================================
  // Case boundaries
  // ==========================================================================

  // every queue drained and every open item checked, as at the end of a run
  task automatic settle_case();
    stop_traffic();
    kc_ready_force = 1;
    for (int c = 0; c < 8; c++) begin
      miss_ready_force[c] = 1;
      fill_min[c] = 4;
      fill_max[c] = 12;
    end
    wait_all(4000);
    wait_cycles(80);
    wait_all(4000);
    sb.final_checks();
  endtask

  // A later case of a combined run starts as a run does, from the default
  // settings, a core reset and the sweep. Its watchdog counts from the
  // reset, which stands in for the power-up reset of its own run.
  task automatic next_case(string name);
    settle_case();

    // settings of the start of a run
    default_settings();
    hclk_period  = 2.5;
    stream_watch = 0;
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        pool[c][p].items.delete();
        hot[c][p].items.delete();
        directed[c][p].items.delete();
      end
      key_queue[c].items.delete();
    end
    key_pool.items.delete();

    // core reset and sweep
    @(posedge clk);
    case_start   = cycle;
    limit_cycles = 40000;
    rst_n <= 1'b0;
    wait_cycles(32);
    rst_n <= 1'b1;
    wait_cycles(300);

    if (!sb.txn) $display("case %s from cycle %0d, %0d errors before it", name, cycle, sb.errors);
    sb.shown = 0;
  endtask

  // ==========================================================================
  // Start, test selection and verdict
  // ==========================================================================

  // Every test runs the same start and verdict in a process of its own,
  // chosen by +test at time zero. Verilator inlines every task into the
  // process that calls it: with one process calling all tests, the bench
  // was one C++ function of about 400,000 lines, whose compile set the build
  // time. Only the chosen process runs, so the order of events, and with it
  // every random draw, is that of one process calling the test.
  task automatic bench_start();
    sb = new();
    cycle      = 0;
    hcycle     = 0;
    reset_fall = 0;
    reset_rise = 0;
    reset_seen = 0;
    ahb_dphase = 0;
    ahb_checks = 0;
    ahb_state  = AHB_IDLE;
    ahb_done   = 0;
    ahb_reset_cycles = 0;
    ahb_reset_active = 0;
    key_pool   = new();
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        pool[c][p]      = new();
        hot[c][p]       = new();
        directed[c][p]  = new();
        lk_req_valid[c][p] = 1'b0;
        lk_req[c][p]       = '0;
        port_idle[c][p]    = 0;
      end
      fills[c]      = new();
      key_queue[c]  = new();
      fill_valid[c] = 1'b0;
      fill[c]       = '0;
      miss_ready[c] = 1'b0;
      ks_valid[c]   = 1'b0;
      ks[c]         = '0;
      last_fill[c]  = 0;
    end
    kc_ready  = 1'b0;
    ahb_sel   = 1'b0;
    ahb_addr  = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size  = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot  = 4'b0011;
    ahb_wdata = '0;
    default_settings();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sb.txn       = $test$plusargs("txn");
    ahb_trace    = $test$plusargs("ahbtrace");
    limit_cycles = 40000;
    case_start   = 0;

    // power-up reset of both domains
    rst_n  = 1'b0;
    hrst_n = 1'b0;
    repeat (12) @(posedge hclk);
    hrst_n <= 1'b1;
    repeat (4) @(posedge hclk);
    ahb_checks = 1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(300);
  endtask

  task automatic bench_verdict();
    settle_case();

    $display("test %s: %0d cycles, %0d commits, %0d errors", test_name, cycle, sb.commits, sb.errors);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string chosen_test();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  function automatic bit known_test(string name);
    return name inside {"workload", "reset_core", "reset_ahb", "review", "review2", "ce10",
                        "errors", "backpressure", "retry", "random", "override", "kperr_sticky",
                        "commit_pulses", "drain_between_fills", "ahb_write_reset", "repairs",
                        "revision", "clock_gates"};
  endfunction

`define SKC_TB_TEST(NAME, TASK) \
  initial begin \
    if (chosen_test() == NAME) begin \
      bench_start(); \
      TASK(); \
      bench_verdict(); \
    end \
  end

  `SKC_TB_TEST("workload",            test_workload)
  `SKC_TB_TEST("reset_core",          test_reset_core)
  `SKC_TB_TEST("reset_ahb",           test_reset_ahb)
  `SKC_TB_TEST("review",              test_review)
  `SKC_TB_TEST("review2",             test_review2)
  `SKC_TB_TEST("ce10",                test_ce10)
  `SKC_TB_TEST("errors",              test_errors)
  `SKC_TB_TEST("backpressure",        test_backpressure)
  `SKC_TB_TEST("retry",               test_retry)
  `SKC_TB_TEST("random",              test_random)
  `SKC_TB_TEST("override",            test_override)
  `SKC_TB_TEST("kperr_sticky",        test_kperr_sticky)
  `SKC_TB_TEST("commit_pulses",       test_commit_pulses)
  `SKC_TB_TEST("drain_between_fills", test_drain_between_fills)
  `SKC_TB_TEST("ahb_write_reset",     test_ahb_write_reset)
  `SKC_TB_TEST("repairs",             test_repairs)
  `SKC_TB_TEST("revision",            test_revision)
  `SKC_TB_TEST("clock_gates",         test_clock_gates)

`undef SKC_TB_TEST

  initial begin
    if (!known_test(chosen_test())) begin
      bench_start();
      sb.fail($sformatf("unknown test %s", test_name));
      bench_verdict();
    end
  end

endmodule
