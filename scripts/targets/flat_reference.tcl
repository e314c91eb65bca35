# =============================================================================
# flat_reference.tcl  Port budgets' reference register for flat timing
# =============================================================================

# The top's port budgets count from the register of the top nearest the mean
# arrival of the top's own registers, as the top's run sees them with the
# copies as views, because the copies' registers would pull the mean earlier.
# Sets ::flat_reference_pin and returns its distance from the mean in ps.
proc flat_reference {} {
  create_clock -name clk -period 1250 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set latencies {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_part* $name]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      dict set latencies $name [expr {($early + $late) / 2.0}]
    }
  }
  if {![dict size $latencies]} {
    error "flat_reference: no clock arrival at any register of the top"
  }

  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set ::flat_reference_pin ""
  set nearest 1e30
  dict for {name latency} $latencies {
    if {abs($latency - $mean) < $nearest} {
      set nearest [expr {abs($latency - $mean)}]
      set ::flat_reference_pin $name
    }
  }
  return [list $nearest [dict size $latencies]]
}
