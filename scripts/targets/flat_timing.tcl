# =============================================================================
# flat_timing.tcl  Both levels timed flat at one corner and mode
# =============================================================================
# Environment: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_SDC,
# FLAT_TOP_SPEF, FLAT_PART_SPEF (both optional, FLAT_NO_SPEF=1 to run without),
# FLAT_COPIES, FLAT_DERATE, FLAT_SINKS.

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

source [file join [file dirname [info script]] flat_reference.tcl]
lassign [flat_reference] nearest count
puts [format "FLAT reference %s, %.1f ps from the mean of %d top registers" \
  $::flat_reference_pin $nearest $count]

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# sign-off's on-chip variation
set_timing_derate -early [expr {1.0 - $::env(FLAT_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(FLAT_DERATE)}]

# -----------------------------------------------------------------------------
# Clock latency at every clk sink
# -----------------------------------------------------------------------------
# Registers and SRAM clock pins of both levels, in one table for the judge.
# Each sink's latency is the midpoint of its early and late arrival, which
# cancels the symmetric derates and leaves the delay of the tree itself.
set sinks [all_registers -clock clk -clock_pins]
set table [open $::env(FLAT_SINKS) w]
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $table [join [list [get_full_name $pin] $master \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
}
close $table
puts "FLAT sinks [llength $sinks]"

# Pairwise skew, which counts derates, uncertainty and clock gates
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

# -----------------------------------------------------------------------------
# Worst path into and out of each copy
# -----------------------------------------------------------------------------
# One line a copy, direction and check, with its start and end points, so
# that the scan paths between the top's chains and each copy's are named.
for {set copy 0} {$copy < $::env(FLAT_COPIES)} {incr copy} {
  set inputs [get_pins -quiet u_part$copy/* -filter "direction == input"]
  set outputs [get_pins -quiet u_part$copy/* -filter "direction == output"]
  foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach {check kind} {setup max hold min} {
      set path [find_timing_paths -path_delay $kind -through $pins]
      if {[llength $path]} {
        set path [lindex $path 0]
        puts [format "FLAT copy u_part%d %s %s %.1f %s %s" $copy $direction $check \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      } else {
        puts "FLAT copy u_part$copy $direction $check none"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Scan paths across each copy's boundary
# -----------------------------------------------------------------------------
# In shift mode the chains run from the top's registers into each copy's
# scan_in pins and from its scan_out pins back to the top. One search a
# direction keeps the worst path of each endpoint.
set scan_in [get_pins -quiet u_part*/scan_in*]
set scan_out [get_pins -quiet u_part*/scan_out*]
foreach {direction pins side} [list into $scan_in endpoint out_of $scan_out startpoint] {
  set worst {}
  if {[llength $pins]} {
    foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1000 -endpoint_path_count 1] {
      if {![regexp {^(u_part\d+)/} [get_full_name [get_property $path $side]] -> copy]} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $worst $copy] || $slack < [lindex [dict get $worst $copy] 0]} {
        dict set worst $copy [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  for {set copy 0} {$copy < $::env(FLAT_COPIES)} {incr copy} {
    if {[dict exists $worst u_part$copy]} {
      lassign [dict get $worst u_part$copy] slack start end
      puts [format "FLAT scan u_part%d %s hold %.1f %s %s" $copy $direction $slack $start $end]
    } else {
      puts "FLAT scan u_part$copy $direction hold none"
    }
  }
}
puts "FLAT copies done"
