# =============================================================================
# readback.tcl  Delivered views of one level, timed as integration reads them
# =============================================================================

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
puts "READBACK instances [llength [get_cells *]]"

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
puts "READBACK phase parasitics"
read_spef $::env(READBACK_SPEF)
report_parasitic_annotation

# Dummy clock loads and spare gates drive no net and need no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded [get_full_name $pin]
  }
}
puts [format "READBACK unannotated_loaded %d %s" [llength $loaded] \
        [expr {[llength $loaded] ? [lindex $loaded 0] : "-"}]]

# The delivered SDC carries its own derates and propagated clocks, so
# nothing is added here that integration would not read.
puts "READBACK phase constraints"
read_sdc $::env(READBACK_SDC)
puts "READBACK phase timing"

foreach clock [all_clocks] {
  puts [format "READBACK clock %s period %.1f propagated %s" [get_name $clock] \
          [get_property $clock period] [get_property $clock is_propagated]]
}

# -----------------------------------------------------------------------------
# Clock arrival at every register and macro clock pin
# -----------------------------------------------------------------------------
# A pin reached by no clock, or by one edge only (the kit's clock gates under
# case analysis), reads an infinite arrival and is counted as unclocked.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set clocked [expr {[llength [get_property $pin clocks]] > 0}]
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e15} {
      set clocked 0
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
puts [format "READBACK clock_pins %d unclocked %d %s" [llength $clock_pins] [llength $unclocked] \
        [expr {[llength $unclocked] ? [lindex $unclocked 0] : "-"}]]

# -----------------------------------------------------------------------------
# Reference registers of the port budgets
# -----------------------------------------------------------------------------
# Each latency is the midpoint of the early and late rising arrival. The mean
# is over registers alone, without clock gates, SRAMs and copies.
proc midpoint {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in {fakeram_256x64 fakeram7_256x32 skc_part}
        || [get_full_name $pin] in $unclocked} continue
    lappend latencies [midpoint $pin]
  }
  if {[llength $latencies]} {
    puts [format "READBACK mean %s %.3f %d" [get_name $clock] \
            [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [llength $latencies]]
  }
}
foreach {clock name} $::env(READBACK_REFERENCES) {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_full_name $pin] ni $unclocked} {
    puts [format "READBACK reference %s %.3f %s" $clock [midpoint $pin] $name]
  }
}

# -----------------------------------------------------------------------------
# Worst setup and hold
# -----------------------------------------------------------------------------
# The worst path over every path group
proc worst_path {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

foreach {check side} {setup max hold min} {
  set worst [worst_path $side]
  if {$worst eq ""} {
    puts "READBACK $check none"
  } else {
    puts [format "READBACK %s %.3f %s" $check {*}$worst]
  }
}
puts "READBACK done"
