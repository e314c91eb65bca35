// ============================================================================
// top_load_tb.sv  Workload activity of skc_top from the bench
// ============================================================================

`timescale 1ns/1ps

module top_load_tb;

  skc_tb bench ();

  // Activity is dumped from time zero and the window is taken as the
  // difference of two runs, one stopped at its start (+before). The window
  // opens when the bench starts its test, 300 cycles after reset.
  int    start_cycles  = 300;
  int    window_cycles = 0;
  string dump          = "";
  int    cycle         = 0;

  always @(posedge bench.clk) cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("saif=%s", dump));
    void'($value$plusargs("start=%d", start_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    if (dump != "") begin
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
    end

    @(posedge bench.rst_n);
    repeat (start_cycles) @(posedge bench.clk);
    $display("POWER start at cycle %0d", cycle);
    if ($test$plusargs("before")) begin
      $display("POWER stop at cycle %0d", cycle);
      $finish;
    end

    // a window of zero runs to the end of the bench's test
    if (window_cycles > 0) begin
      repeat (window_cycles) @(posedge bench.clk);
      $display("POWER stop at cycle %0d", cycle);
      $display("POWER PASS");
      $finish;
    end
  end

  final if (window_cycles == 0 && !$test$plusargs("before")) $display("POWER stop at cycle %0d", cycle);

endmodule
