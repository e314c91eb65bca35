// ============================================================================
// top_idle_tb.sv  Idle activity of skc_top, clocks running
// ============================================================================

`timescale 1ns/1ps

module top_idle_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk    = 1'b0;
  logic hclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic hrst_n = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ==========================================================================
  // Ports, every request quiet
  // ==========================================================================

`define IDLE_CORE(n) \
  logic        core``n``_lk0_req_valid = 1'b0; \
  logic        core``n``_lk0_req_ready; \
  logic [47:0] core``n``_lk0_req       = '0; \
  logic        core``n``_lk0_rsp_valid; \
  logic [9:0]  core``n``_lk0_rsp; \
  logic        core``n``_lk1_req_valid = 1'b0; \
  logic        core``n``_lk1_req_ready; \
  logic [47:0] core``n``_lk1_req       = '0; \
  logic        core``n``_lk1_rsp_valid; \
  logic [9:0]  core``n``_lk1_rsp; \
  logic        core``n``_miss_valid; \
  logic        core``n``_miss_ready    = 1'b1; \
  logic [46:0] core``n``_miss; \
  logic        core``n``_fill_valid    = 1'b0; \
  logic        core``n``_fill_ready; \
  logic [45:0] core``n``_fill          = '0; \
  logic        core``n``_ks_valid      = 1'b0; \
  logic        core``n``_ks_ready; \
  logic [45:0] core``n``_ks            = '0; \
  logic        core``n``_ks_done;

  `IDLE_CORE(0)
  `IDLE_CORE(1)
  `IDLE_CORE(2)
  `IDLE_CORE(3)
  `IDLE_CORE(4)
  `IDLE_CORE(5)
  `IDLE_CORE(6)
  `IDLE_CORE(7)

  logic        kc_valid;
  logic        kc_ready     = 1'b1;
  logic [45:0] kc_data;

  logic        ahb_sel      = 1'b0;
  logic [11:0] ahb_addr     = '0;
  logic [1:0]  ahb_trans    = 2'b00;
  logic        ahb_write    = 1'b0;
  logic [2:0]  ahb_size     = 3'b010;
  logic [2:0]  ahb_burst    = 3'b000;
  logic [3:0]  ahb_prot     = 4'b0011;
  logic [31:0] ahb_wdata    = '0;
  logic        ahb_ready    = 1'b1;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [36:0] scan_in      = '0;
  logic [36:0] scan_out;

  skc_top dut (.*);

  // ==========================================================================
  // Run
  // ==========================================================================

  // Activity is dumped from time zero and the window is taken as the
  // difference of two runs, one stopped at its start (+before).
  int    start_cycles  = 600;
  int    window_cycles = 2000;
  string dump          = "";
  int    cycle         = 0;

  always @(posedge clk) cycle <= cycle + 1;

  logic all_ready;
  assign all_ready = core0_lk0_req_ready & core1_lk0_req_ready & core2_lk0_req_ready & core3_lk0_req_ready &
                     core4_lk0_req_ready & core5_lk0_req_ready & core6_lk0_req_ready & core7_lk0_req_ready &
                     core0_lk1_req_ready & core1_lk1_req_ready & core2_lk1_req_ready & core3_lk1_req_ready &
                     core4_lk1_req_ready & core5_lk1_req_ready & core6_lk1_req_ready & core7_lk1_req_ready;

  initial begin
    void'($value$plusargs("saif=%s", dump));
    void'($value$plusargs("start=%d", start_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    if (dump != "") begin
      $dumpfile(dump);
      $dumpvars(0, dut);
    end

    repeat (12) @(posedge hclk);
    hrst_n <= 1'b1;
    repeat (4) @(posedge hclk);
    @(posedge clk);
    rst_n <= 1'b1;

    repeat (start_cycles) @(posedge clk);
    if (all_ready !== 1'b1) begin
      $display("POWER FAIL: lookup ports not ready %0d cycles after reset", start_cycles);
      $finish;
    end
    $display("POWER start at cycle %0d", cycle);
    if (!$test$plusargs("before")) repeat (window_cycles) @(posedge clk);
    $display("POWER stop at cycle %0d", cycle);
    $display("POWER PASS");
    $finish;
  end

endmodule
