// ============================================================================
// part_load_tb.sv  Idle and full-load activity of one skc_part
// ============================================================================

`timescale 1ns/1ps

module part_load_tb;

  // ==========================================================================
  // Clock, reset and phase
  // ==========================================================================

  localparam real CLK_HALF     = 0.625;
  localparam int  RESET_CYCLES = 8;
  localparam int  POOL         = 48;

  int    warm_cycles   = 600;
  int    window_cycles = 800;
  string phase         = "load";
  string dump          = "";

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(CLK_HALF) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        lk0_req_valid = 1'b0;
  logic        lk0_req_ready;
  logic [47:0] lk0_req       = '0;
  logic        lk0_rsp_valid;
  logic [9:0]  lk0_rsp;
  logic        lk1_req_valid = 1'b0;
  logic        lk1_req_ready;
  logic [47:0] lk1_req       = '0;
  logic        lk1_rsp_valid;
  logic [9:0]  lk1_rsp;
  logic        miss_valid;
  logic        miss_ready    = 1'b1;
  logic [46:0] miss;
  logic        fill_valid    = 1'b0;
  logic        fill_ready;
  logic [45:0] fill          = '0;
  logic        kcb_valid     = 1'b0;
  logic [45:0] kcb_data      = '0;
  logic        kcb_commit    = 1'b0;
  logic        kack;
  logic        kack_perr;
  logic [3:0]  scan_out;

  skc_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk0_req_valid (lk0_req_valid),
    .lk0_req_ready (lk0_req_ready),
    .lk0_req       (lk0_req),
    .lk0_rsp_valid (lk0_rsp_valid),
    .lk0_rsp       (lk0_rsp),
    .lk1_req_valid (lk1_req_valid),
    .lk1_req_ready (lk1_req_ready),
    .lk1_req       (lk1_req),
    .lk1_rsp_valid (lk1_rsp_valid),
    .lk1_rsp       (lk1_rsp),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss          (miss),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill          (fill),
    .kcb_valid     (kcb_valid),
    .kcb_data      (kcb_data),
    .kcb_commit    (kcb_commit),
    .kack          (kack),
    .kack_perr     (kack_perr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Frames and requests
  // ==========================================================================

  int seed = 5;
  logic traffic = 1'b0;

  function automatic logic [38:0] frame_of(input int bank, input int index);
    logic [29:0] tag;
    logic [7:0]  set;
    tag = 30'(index * 977 + 3);
    set = 8'(index * 5 + bank * 3);
    return {tag, set, 1'(bank)};
  endfunction

  // 25% stores, 25% probes, the rest fetches, access key 0
  function automatic logic [47:0] request_of(input logic [38:0] frame, input int draw);
    logic [46:0] body;
    body = {1'b0, 1'b0, draw % 4 == 1, draw % 4 == 2, 4'd0, frame};
    return {~^body, body};
  endfunction

  // lookups, port p to bank p
  always @(posedge clk) begin
    if (traffic) begin
      if (!lk0_req_valid || lk0_req_ready) begin
        lk0_req_valid <= 1'b1;
        lk0_req       <= request_of(frame_of(0, $unsigned($random(seed)) % POOL), $unsigned($random(seed)));
      end
      if (!lk1_req_valid || lk1_req_ready) begin
        lk1_req_valid <= 1'b1;
        lk1_req       <= request_of(frame_of(1, $unsigned($random(seed)) % POOL), $unsigned($random(seed)));
      end
    end else begin
      if (lk0_req_ready) lk0_req_valid <= 1'b0;
      if (lk1_req_ready) lk1_req_valid <= 1'b0;
    end
  end

  // fills answer miss requests 12 cycles later
  logic [38:0] fill_frame [$];
  int          fill_due   [$];

  always @(posedge clk) begin
    if (miss_valid && miss_ready && !miss[46]) begin
      fill_frame.push_back(miss[38:0]);
      fill_due.push_back(cycle + 12);
    end
    if (fill_valid && fill_ready) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid && fill_due.size() != 0 && fill_due[0] <= cycle) begin
      fill_valid <= 1'b1;
      fill       <= {4'($random(seed)), 1'b0, 1'b0, 1'b0, fill_frame.pop_front()};
      void'(fill_due.pop_front());
    end
  end

  // a key change every 24 cycles, committed four cycles after its acknowledgement
  initial begin
    forever begin
      @(posedge clk);
      if (traffic && cycle % 24 == 0) begin
        kcb_valid <= 1'b1;
        kcb_data  <= {4'($random(seed)), 1'b0, 1'b0, 1'b0, frame_of(cycle % 2, $unsigned($random(seed)) % POOL)};
        @(posedge clk);
        kcb_valid <= 1'b0;
        for (int wait_cycles = 0; wait_cycles < 40 && kack !== 1'b1; wait_cycles++) @(posedge clk);
        repeat (4) @(posedge clk);
        kcb_commit <= 1'b1;
        @(posedge clk);
        kcb_commit <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int responses = 0;

  always @(posedge clk) responses += lk0_rsp_valid + lk1_rsp_valid;

  initial begin
    void'($value$plusargs("phase=%s", phase));
    void'($value$plusargs("vcd=%s", dump));
    void'($value$plusargs("window=%d", window_cycles));
    if (phase != "idle" && phase != "load") begin
      $display("LOAD FAIL: unknown phase %s", phase);
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 600 && lk0_req_ready !== 1'b1; wait_cycles++) @(posedge clk);
    if (lk0_req_ready !== 1'b1) begin
      $display("LOAD FAIL: lk0_req_ready did not rise after reset");
      $finish;
    end

    // warm-up fills the pool of frames
    if (phase == "load") begin
      traffic = 1'b1;
      repeat (warm_cycles) @(posedge clk);
    end else begin
      repeat (50) @(posedge clk);
    end

    // measured window
    responses = 0;
    if (dump != "") begin
      $dumpfile(dump);
      $dumpvars(0, dut);
    end
    repeat (window_cycles) @(posedge clk);
    $display("LOAD %s window: %0d cycles, %0d responses (%0d per 1000 cycles)", phase, window_cycles, responses,
             responses * 1000 / window_cycles);
    $display("LOAD PASS");
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    $display("LOAD FAIL: watchdog");
    $finish;
  end

endmodule
