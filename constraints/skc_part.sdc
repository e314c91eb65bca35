# =============================================================================
# skc_part.sdc  Partition constraints shared by flow and modes
# =============================================================================

# Port budgets
#
# The budgets below are derived from the top's, in ps at SS, against the mean
# clock arrival at the registers of each level.
#
# Core edge. A core port of the top reaches the copy through one port buffer
# of the top in the 4 um strip along the die edge, with no register between.
# The top's budget outside its port is 470 ps. The buffer and the wire across
# the strip take at most 40 ps, and the copy's registers may sit up to 20 ps
# from the top's mean arrival (the latency match of the skew budget). The copy
# therefore sees 470 + 40 + 20 = 530 ps outside each core-edge pin, in both
# directions, and keeps 1250 - 530 = 720 ps for its own register at the pin.
#
# Spine edge. The broadcast, commit and reset inputs come from a register of
# the top (a spine repeater, or the last stage of the reset pipeline), and the
# acknowledgement outputs go to one, at most 150 um away along the spine. That
# side takes about 300 ps: 60 ps clock to output, 220 ps for 150 um of
# buffered M4 and M5, and the 20 ps latency match. It is given half the cycle,
# 625 ps, so that the top keeps about 325 ps of margin for its own routing, and
# the copy keeps 625 ps for a register at the pin. The test inputs and outputs
# sit on the spine edge too and get the same budget in both modes.
#
# Every minimum delay is 0 ps, which is no easier for hold than any real
# arrival from the top.
#
#   pins                                    input (ps)   output (ps)
#   lk*, miss*, fill* (core edge)           0 / 530      0 / 530
#   rst_n, kcb_* (spine edge)               0 / 625
#   kack, kack_perr (spine edge)                         0 / 625
#   scan_en, test_mode, scan_in, scan_out   0 / 625      0 / 625

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
if {![info exists clock_period]} {
  set clock_period 1250
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view, so they get 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views for the top are written with port_drivers set to 0, because
# write_timing_model counts the clock port's driving cell into every arc.
if {![info exists port_drivers]} {
  set port_drivers 1
}
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Core edge: lookup, miss and fill
# -----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set core_inputs [get_ports {lk0_req_valid lk0_req[*] lk1_req_valid lk1_req[*] miss_ready fill_valid fill[*]}]
set_input_delay {*}$outside -max 530 $core_inputs
set_input_delay {*}$outside -min 0   $core_inputs

set core_outputs [get_ports {lk0_req_ready lk0_rsp_valid lk0_rsp[*] lk1_req_ready lk1_rsp_valid lk1_rsp[*] miss_valid miss[*] fill_ready}]
set_output_delay {*}$outside -max 530 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# -----------------------------------------------------------------------------
# Spine edge: reset, key-change broadcast and acknowledgement
# -----------------------------------------------------------------------------
set spine_inputs [get_ports {rst_n kcb_valid kcb_data[*] kcb_commit}]
set_input_delay {*}$outside -max 625 $spine_inputs
set_input_delay {*}$outside -min 0   $spine_inputs

set spine_outputs [get_ports {kack kack_perr}]
set_output_delay {*}$outside -max 625 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# -----------------------------------------------------------------------------
# Spine edge: test
# -----------------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 625 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 625 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
