# =============================================================================
# allow_margin.tcl  Setup room on each bank's allow net
# =============================================================================

# -----------------------------------------------------------------------------
# Allow nets of each bank
# -----------------------------------------------------------------------------
# Generated names change with every synthesis, so the nets are found by
# function on the database's own netlist.
set allow_netlist $::env(OBJECTS_DIR)/allow_margin.v
write_verilog $allow_netlist -remove_cells [find_physical_only_masters]
set allow_nets_file $::env(OBJECTS_DIR)/allow_margin_nets.tcl
puts [exec python3 $::env(PART_FLOW_DIR)/eco_b_nets.py --netlist $allow_netlist \
  --liberty $::env(PLATFORM_DIR)/lib/NLDM --out $allow_nets_file]
set eco_nets [dict create]
source $allow_nets_file

# -----------------------------------------------------------------------------
# Max delay through them
# -----------------------------------------------------------------------------
# Timing exception. Revision B ORs an override into each allow net through
# spare gates, metal only, and those gates need 150 ps of setup slack at SS
# on every path through the net. Such paths get a max delay of the period
# less 150 ps. With a register at each end, OpenSTA takes clock latency,
# uncertainty, pessimism removal and library setup into the required time
# just as in the clock's own check, so the margin over it is exactly 150 ps.
# The exception is written into the stage's SDC, so repair at global route
# keeps it, while sign-off's modes and the views never see it.
set allow_margin 150
set allow_budget [expr {[get_property [get_clocks clk] period] - $allow_margin}]
dict for {bank nets} $eco_nets {
  set net [get_nets -quiet [dict get $nets allow]]
  if {![llength $net]} {
    utl::error FLW 948 "allow_margin: bank $bank allow net [dict get $nets allow] not found"
  }
  set_max_delay $allow_budget -through $net
  puts [format "allow_margin: bank %s allow %s, max delay %.1f ps" $bank [dict get $nets allow] $allow_budget]
}
