# =============================================================================
# allow_budget.tcl  Setup slack through each bank's allow net
# =============================================================================
# Environment: ALLOW_LIBS, ALLOW_NETLIST, ALLOW_SPEF, ALLOW_SDC, ALLOW_NETS.

foreach lib $::env(ALLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ALLOW_NETLIST)
link_design skc_part
read_spef $::env(ALLOW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ALLOW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst path through each net
# -----------------------------------------------------------------------------
set eco_nets [dict create]
source $::env(ALLOW_NETS)
dict for {bank nets} $eco_nets {
  set name [dict get $nets allow]
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts "ALLOW bank $bank net $name missing"
    continue
  }
  set paths [find_timing_paths -through $net -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "ALLOW bank $bank net $name unconstrained"
    continue
  }
  set path [lindex $paths 0]
  puts [format "ALLOW bank %s net %s slack %.1f endpoint %s" $bank $name \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "ALLOW done"
