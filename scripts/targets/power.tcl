# =============================================================================
# power.tcl  Power of one level from simulated activity at SS
# =============================================================================
# Environment: POWER_LIBS, POWER_DB or POWER_NETLIST with POWER_TOP, POWER_SDC,
# POWER_SPEF (optional), POWER_VCD, POWER_SCOPE. A database is read by
# openroad, a netlist by sta.

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# design
if {[info exists ::env(POWER_DB)]} {
  read_db $::env(POWER_DB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# parasitics
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics extracted"
} elseif {[info exists ::env(POWER_DB)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
} else {
  puts "POWER parasitics none, wire load left out"
}

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
