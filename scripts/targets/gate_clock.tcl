# =============================================================================
# gate_clock.tcl  Rising clock through a gate held open
# =============================================================================

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GATE_NETLIST)
link_design gate_shift

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]

report_checks -unconstrained -to [get_pins u_flop/CLK] -digits 1
set arrival [get_property [get_pins u_flop/CLK] arrival_max_rise]
if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
  puts [format "GATE_CLOCK PASS: rising clock at u_flop/CLK %.1f ps with scan_en held at 1" $arrival]
} else {
  puts "GATE_CLOCK FAIL: no rising clock at u_flop/CLK with scan_en held at 1 (arrival $arrival)"
  exit 1
}
