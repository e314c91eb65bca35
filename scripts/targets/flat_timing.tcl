# =============================================================================
# flat_timing.tcl  Both levels timed flat at one corner and mode
# =============================================================================
# Environment: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_SDC,
# FLAT_TOP_SPEF, FLAT_PART_SPEF (both optional, FLAT_NO_SPEF=1 to run without),
# FLAT_COPIES, FLAT_DERATE.

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design skc_top

# parasitics, each copy under its own path
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set copy 0} {$copy < $::env(FLAT_COPIES)} {incr copy} {
    read_spef -path u_part$copy $::env(FLAT_PART_SPEF)
  }
  puts "FLAT parasitics extracted"
} else {
  puts "FLAT parasitics none"
}

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once it is told that the tree is built. Read without
# that, they counted from an ideal clock and every port path missed by the
# clock's latency.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# sign-off's on-chip variation
set_timing_derate -early [expr {1.0 - $::env(FLAT_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(FLAT_DERATE)}]

# -----------------------------------------------------------------------------
# Clock arrival over every clk register
# -----------------------------------------------------------------------------
set earliest 1e30
set latest -1e30
set first ""
set last ""
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  incr count
  if {$arrival < $earliest} {
    set earliest $arrival
    set first [get_full_name $pin]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set last [get_full_name $pin]
  }
}
puts "FLAT registers $count"
puts "FLAT arrival earliest [format %.1f $earliest] $first"
puts "FLAT arrival latest [format %.1f $latest] $last"
puts "FLAT spread [format %.1f [expr {$latest - $earliest}]]"

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# -----------------------------------------------------------------------------
# Paths across the copy boundary
# -----------------------------------------------------------------------------
set boundary [get_pins u_part*/*]
set broadcast [get_pins -quiet {u_part*/kcb_valid u_part*/kcb_commit u_part*/kcb_data*}]
puts "FLAT boundary pins [llength $boundary], broadcast pins [llength $broadcast]"

puts "FLAT section setup across the boundary"
report_checks -path_delay max -through $boundary -group_path_count 5 -digits 1
puts "FLAT section hold across the boundary"
report_checks -path_delay min -through $boundary -group_path_count 5 -digits 1
puts "FLAT section hold into the broadcast input registers"
report_checks -path_delay min -through $broadcast -group_path_count 5 -digits 1

foreach {name kind pins} [list setup max $boundary hold min $boundary broadcast_hold min $broadcast] {
  set path [find_timing_paths -path_delay $kind -through $pins]
  if {[llength $path]} {
    puts "FLAT slack $name [format %.1f [get_property [lindex $path 0] slack]]"
  } else {
    puts "FLAT slack $name none"
  }
}
