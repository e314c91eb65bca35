// ============================================================================
// gate_watch.sv  Edge count bound into every kit clock gate
// ============================================================================

`timescale 1ns/1ps

module gate_watch (
  input logic CLK,
  input logic GCLK
);

  import skc_bench_pkg::*;

  string name;
  real   last_rise;

  initial begin
    name             = $sformatf("%m");
    last_rise        = 0.0;
    gate_edges[name] = 0;
  end

  always @(posedge CLK) begin
    gate_period[name] = $realtime - last_rise;
    last_rise         = $realtime;
  end

  always @(posedge GCLK) gate_edges[name]++;

endmodule

// Gate-level netlists inline the top's own gate cells, so there the bind
// reaches only the gates inside the partitions.
bind ICGx1_ASAP7_75t_R gate_watch u_gate_watch (.CLK(CLK), .GCLK(GCLK));
