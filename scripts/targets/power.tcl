# =============================================================================
# power.tcl  Standard-cell power from simulated activity at SS
# =============================================================================
# Environment: POWER_LIBS, POWER_DB or POWER_NETLIST with POWER_TOP, POWER_SDC,
# POWER_SPEF (optional), POWER_VCD or POWER_SAIF, POWER_SCOPE. A database is
# read by openroad, a netlist by sta. The whole block also takes
# POWER_PART_NETLIST, POWER_PART_SPEF and POWER_COPIES.

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# design
if {[info exists ::env(POWER_DB)]} {
  read_db $::env(POWER_DB)
} else {
  if {[info exists ::env(POWER_PART_NETLIST)]} {
    read_verilog $::env(POWER_PART_NETLIST)
  }
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

# The flat block is read after its tree is built, so the SDC counts port
# budgets from the real clock arrival and clock pins see routed slews.
if {[info exists ::env(POWER_PART_NETLIST)]} {
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(POWER_SDC)
}

# parasitics, each copy under its own path
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  if {[info exists ::env(POWER_PART_SPEF)]} {
    for {set copy 0} {$copy < $::env(POWER_COPIES)} {incr copy} {
      read_spef -path u_part$copy $::env(POWER_PART_SPEF)
    }
  }
  puts "POWER parasitics extracted"
} elseif {[info exists ::env(POWER_DB)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
} else {
  puts "POWER parasitics none, wire load left out"
}

# activity
if {[info exists ::env(POWER_SAIF)]} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} else {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}
report_activity_annotation
report_power -digits 6

# copies and their macros, for the split by level
if {[info exists ::env(POWER_PART_NETLIST)]} {
  puts "POWER section copies"
  report_power -instances [get_cells u_part*] -digits 6
  puts "POWER section macros"
  report_power -instances [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -digits 6
  puts "POWER section end"
}
