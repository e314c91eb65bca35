# =============================================================================
# skc_top.sdc  Top-level constraints shared by flow and modes
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {![info exists clock_period]} {
  set clock_period 1250
}
if {![info exists fabric_period]} {
  set fabric_period 2500
}

create_clock -name clk  -period $clock_period  [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs inside the copies have only a typical view, so they get 10% at
# every corner wherever the copies are timed flat.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
if {![info exists port_drivers]} {
  set port_drivers 1
}
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# clk: core ports of the eight cores
# -----------------------------------------------------------------------------
# Flat timing of both levels names the register that the top's own run would
# pick, since the mean over the copies' registers as well lies about 8 ps
# (SS) to 16 ps (FF) earlier on T5.
if {[info exists ::flat_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::flat_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

set core_inputs [get_ports -filter "direction == input" core*]
set_input_delay {*}$outside -max 470 $core_inputs
set_input_delay {*}$outside -min 0   $core_inputs

set core_outputs [get_ports -filter "direction == output" core*]
set_output_delay {*}$outside -max 470 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# -----------------------------------------------------------------------------
# clk: key commit
# -----------------------------------------------------------------------------
set_input_delay {*}$outside -max 680 [get_ports kc_ready]
set_input_delay {*}$outside -min 0   [get_ports kc_ready]

set commit_outputs [get_ports {kc_valid kc_data[*]}]
set_output_delay {*}$outside -max 680 $commit_outputs
set_output_delay {*}$outside -min 0   $commit_outputs

# -----------------------------------------------------------------------------
# clk: test
# -----------------------------------------------------------------------------
# Scan ports sit on the west edge and may cross half the die to a copy, which
# expects them 625 ps into the cycle. 250 ps outside the pin leaves the rest
# for that wire.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 37} {incr bit} {
  if {$bit != 4} {
    lappend core_scan_inputs  [get_ports scan_in\[$bit\]]
    lappend core_scan_outputs [get_ports scan_out\[$bit\]]
  }
}

# scan_en and test_mode stay free in the flow, so that repair sees the shift
# paths as well. Timed from clk they also reach hclk registers, where the
# crossing bound below drops the capture latency but not the launch's, and
# read a few hundred ps short. The modes hold both by case analysis and keep
# the budget.
if {[info exists test_pins_held]} {
  lappend core_scan_inputs {*}[get_ports {scan_en test_mode}]
}

set_input_delay  {*}$outside -max 250 $core_scan_inputs
set_input_delay  {*}$outside -min 0   $core_scan_inputs
set_output_delay {*}$outside -max 250 $core_scan_outputs
set_output_delay {*}$outside -min 0   $core_scan_outputs

# -----------------------------------------------------------------------------
# hclk: AHB-Lite slave and its scan chain
# -----------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0    $ahb_inputs

set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

set_input_delay  {*}$fabric -max 250 [get_ports scan_in[4]]
set_input_delay  {*}$fabric -min 0   [get_ports scan_in[4]]
set_output_delay {*}$fabric -max 250 [get_ports scan_out[4]]
set_output_delay {*}$fabric -min 0   [get_ports scan_out[4]]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and hrst_n are asserted asynchronously and released through their
# two-flop reset synchronizers, so they get a bound of one core period in
# place of a port budget, and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
# The hold side of the asynchronous resets is covered by the synchronizers.
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# -----------------------------------------------------------------------------
# Crossings between hclk and clk
# -----------------------------------------------------------------------------
# Every hclk to clk path ends at the first stage of a two-flop synchronizer
# (request, reset state) or at a clk register that takes the held address and
# write data after the synchronized request. One core period bounds the skew
# between the bits of the held data against the two synchronizer stages.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks is meaningless; the max delay above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Every clk to hclk path ends at the first stage of the acknowledge or reset
# state synchronizer, or at an hclk register that takes the read data held
# behind the synchronized acknowledge. The same bound of one core period holds.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between asynchronous clocks is meaningless; the max delay above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
