// ============================================================================
// xcheck_tb.sv  Four-state reset check of skc_top
// ============================================================================

`timescale 1ns/1ps

`define CORE_PORTS(n) \
  .core``n``_lk0_req_valid (lk0_req_valid[n]), \
  .core``n``_lk0_req_ready (lk0_req_ready[n]), \
  .core``n``_lk0_req       (lk0_req[n]), \
  .core``n``_lk0_rsp_valid (lk0_rsp_valid[n]), \
  .core``n``_lk0_rsp       (lk0_rsp[n]), \
  .core``n``_lk1_req_valid (lk1_req_valid[n]), \
  .core``n``_lk1_req_ready (lk1_req_ready[n]), \
  .core``n``_lk1_req       (lk1_req[n]), \
  .core``n``_lk1_rsp_valid (lk1_rsp_valid[n]), \
  .core``n``_lk1_rsp       (lk1_rsp[n]), \
  .core``n``_miss_valid    (miss_valid[n]), \
  .core``n``_miss_ready    (miss_ready[n]), \
  .core``n``_miss          (miss[n]), \
  .core``n``_fill_valid    (fill_valid[n]), \
  .core``n``_fill_ready    (fill_ready[n]), \
  .core``n``_fill          (fill[n]), \
  .core``n``_ks_valid      (ks_valid[n]), \
  .core``n``_ks_ready      (ks_ready[n]), \
  .core``n``_ks            (ks[n]), \
  .core``n``_ks_done       (ks_done[n]),

module xcheck_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CLK_HALF  = 0.625;
  localparam real HCLK_HALF = 1.25;
  localparam int  RESET_CYCLES = 24;
  localparam int  CHECK_FROM   = 16;
  localparam int  SWEEP_CYCLES = 300;
  localparam int  TAIL_CYCLES  = 120;

  logic clk    = 1'b0;
  logic hclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic hrst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [7:0]  lk0_req_valid = '0;
  logic [7:0]  lk0_req_ready;
  logic [47:0] lk0_req [8];
  logic [7:0]  lk0_rsp_valid;
  logic [9:0]  lk0_rsp [8];
  logic [7:0]  lk1_req_valid = '0;
  logic [7:0]  lk1_req_ready;
  logic [47:0] lk1_req [8];
  logic [7:0]  lk1_rsp_valid;
  logic [9:0]  lk1_rsp [8];
  logic [7:0]  miss_valid;
  logic [7:0]  miss_ready = '1;
  logic [46:0] miss [8];
  logic [7:0]  fill_valid = '0;
  logic [7:0]  fill_ready;
  logic [45:0] fill [8];
  logic [7:0]  ks_valid = '0;
  logic [7:0]  ks_ready;
  logic [45:0] ks [8];
  logic [7:0]  ks_done;

  logic        kc_valid;
  logic        kc_ready = 1'b1;
  logic [45:0] kc_data;

  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'b010;
  logic [2:0]  ahb_burst = '0;
  logic [3:0]  ahb_prot  = '0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready = 1'b1;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [36:0] scan_in   = '0;
  logic [36:0] scan_out;

  initial begin
    for (int n = 0; n < 8; n++) begin
      lk0_req[n] = '0;
      lk1_req[n] = '0;
      fill[n]    = '0;
      ks[n]      = '0;
    end
  end

  skc_top dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hrst_n       (hrst_n),
    `CORE_PORTS(0)
    `CORE_PORTS(1)
    `CORE_PORTS(2)
    `CORE_PORTS(3)
    `CORE_PORTS(4)
    `CORE_PORTS(5)
    `CORE_PORTS(6)
    `CORE_PORTS(7)
    .kc_valid     (kc_valid),
    .kc_ready     (kc_ready),
    .kc_data      (kc_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [7:0] kack;
  logic [7:0] kack_perr;

  assign kack      = {dut.u_part7.kack, dut.u_part6.kack, dut.u_part5.kack, dut.u_part4.kack,
                      dut.u_part3.kack, dut.u_part2.kack, dut.u_part1.kack, dut.u_part0.kack};
  assign kack_perr = {dut.u_part7.kack_perr, dut.u_part6.kack_perr, dut.u_part5.kack_perr, dut.u_part4.kack_perr,
                      dut.u_part3.kack_perr, dut.u_part2.kack_perr, dut.u_part1.kack_perr, dut.u_part0.kack_perr};

  logic checking  = 1'b0;
  int   samples   = 0;
  int   unknown   = 0;
  int   responses = 0;
  int   misses    = 0;
  int   done      = 0;

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("XCHECK unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
    samples++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      for (int n = 0; n < 8; n++) begin
        judge($sformatf("core%0d_lk0_req_ready", n), lk0_req_ready[n]);
        judge($sformatf("core%0d_lk0_rsp_valid", n), lk0_rsp_valid[n]);
        judge($sformatf("core%0d_lk1_req_ready", n), lk1_req_ready[n]);
        judge($sformatf("core%0d_lk1_rsp_valid", n), lk1_rsp_valid[n]);
        judge($sformatf("core%0d_miss_valid", n), miss_valid[n]);
        judge($sformatf("core%0d_fill_ready", n), fill_ready[n]);
        judge($sformatf("core%0d_ks_ready", n), ks_ready[n]);
        judge($sformatf("core%0d_ks_done", n), ks_done[n]);
        judge($sformatf("u_part%0d.kack", n), kack[n]);
        judge($sformatf("u_part%0d.kack_perr", n), kack_perr[n]);
      end
      judge("kc_valid", kc_valid);
      responses += $countones(lk0_rsp_valid) + $countones(lk1_rsp_valid);
      misses    += $countones(miss_valid & miss_ready);
      done      += $countones(ks_done);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      judge("ahb_readyout", ahb_readyout);
      judge("ahb_resp", ahb_resp);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ahb_read(input logic [11:0] address);
    @(posedge hclk);
    ahb_sel   <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr  <= address;
    @(posedge hclk);
    ahb_sel   <= 1'b0;
    ahb_trans <= 2'b00;
    for (int wait_cycles = 0; wait_cycles < 40 && ahb_readyout !== 1'b1; wait_cycles++) begin
      @(posedge hclk);
    end
  endtask

  // odd parity over the whole request
  function automatic logic [47:0] request(input logic [38:0] frame, input logic store);
    logic [46:0] body;
    body = {1'b0, 1'b0, 1'b0, store, 4'd0, frame};
    return {~^body, body};
  endfunction

  initial begin
    repeat (CHECK_FROM) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
    rst_n  <= 1'b1;
    hrst_n <= 1'b1;

    // reset sweep and idle
    repeat (SWEEP_CYCLES) @(posedge clk);

    // one lookup a port, a fill and a key set
    for (int n = 0; n < 8; n++) begin
      lk0_req_valid[n] <= 1'b1;
      lk1_req_valid[n] <= 1'b1;
      lk0_req[n]       <= request(39'h10 + 39'(2 * n), 1'b0);
      lk1_req[n]       <= request(39'h11 + 39'(2 * n), 1'b1);
    end
    ks_valid[0] <= 1'b1;
    ks[0]       <= {7'h30, 39'h10};
    @(posedge clk);
    lk0_req_valid <= '0;
    lk1_req_valid <= '0;
    ks_valid      <= '0;
    repeat (20) @(posedge clk);
    fill_valid[0] <= 1'b1;
    fill[0]       <= {7'h20, 39'h10};
    @(posedge clk);
    fill_valid <= '0;

    // register reads
    ahb_read(12'h000);
    ahb_read(12'h008);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("XCHECK activity: %0d responses, %0d miss transfers, %0d ks_done pulses", responses, misses, done);
    if (samples == 0) begin
      $display("XCHECK FAIL: nothing was sampled");
    end else if (unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown of %0d control samples", unknown, samples);
    end else if (responses != 16) begin
      $display("XCHECK FAIL: %0d responses to 16 lookups", responses);
    end else begin
      $display("XCHECK PASS: %0d control samples known, from reset cycle %0d to %0d cycles after release",
               samples, CHECK_FROM, SWEEP_CYCLES + TAIL_CYCLES);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
