# =============================================================================
# report_tree.tcl  Clock arrivals at the copies' leaves and top registers
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl

set odb [file tail $::env(TOP_TREE_ODB)]
set stage [file rootname $odb]
load_design $odb [string map {4_1_cts 4_cts} $stage].sdc
if { [string match 6_* $stage] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # As in the tree step
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Arrivals are searched only once timing is updated
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Insertion delay inside a copy
# -----------------------------------------------------------------------------
# The late clock tree path of the copy's clock pin, in ps, from its view.
proc view_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if { $start < 0 } {
    error "no clk pin in $lib_file"
  }
  set text [string range $text $start end]
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
          $text -> value] } {
    error "no max_clock_tree_path on clk in $lib_file"
  }
  return $value
}

set latency(slow) [view_latency $::env(SKC_PART_LIB)]
set latency(fast) [view_latency $::env(SKC_PART_FAST_LIB)]

# -----------------------------------------------------------------------------
# Late arrivals by corner
# -----------------------------------------------------------------------------
proc late_arrivals { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner
    if { $clock == "clk" } {
      dict set found $corner [expr { $seconds * 1e12 }]
    }
  }
  return $found
}

set report [open $::env(TOP_TREE_REPORT) w]
puts $report "stage $stage, copy views from [file dirname $::env(SKC_PART_LIB)]"

foreach corner {slow fast} {
  set top_times {}
  set named {}
  foreach pin [all_registers -clock_pins] {
    if { [[[$pin instance] cell] name] == "skc_part" } {
      continue
    }
    set times [late_arrivals $pin]
    if { [dict exists $times $corner] } {
      lappend top_times [dict get $times $corner]
      lappend named [list [dict get $times $corner] [get_full_name $pin]]
    }
  }
  if { [llength $top_times] == 0 } {
    error "no clk register arrivals at $corner"
  }
  set top_low  [tcl::mathfunc::min {*}$top_times]
  set top_high [tcl::mathfunc::max {*}$top_times]
  set top_mean [expr { [tcl::mathop::+ {*}$top_times] / [llength $top_times] }]

  puts $report ""
  puts $report "corner $corner"
  puts $report [format "%-22s %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
    "top registers" [llength $top_times] $top_low $top_mean $top_high [expr { $top_high - $top_low }]]
  set named [lsort -real -index 0 $named]
  foreach entry [concat [lrange $named 0 2] [lrange $named end-2 end]] {
    puts $report [format "  %7.1f ps  %s" {*}$entry]
  }

  set leaf_times {}
  set pin_times {}
  for {set index 0} {$index < 8} {incr index} {
    set times [late_arrivals [get_pins u_part$index/clk]]
    if { ![dict exists $times $corner] } {
      error "no clk arrival at u_part$index/clk at $corner"
    }
    set at_pin [dict get $times $corner]
    set at_leaf [expr { $at_pin + $latency($corner) }]
    lappend pin_times $at_pin
    lappend leaf_times $at_leaf
    puts $report [format "%-22s pin %7.1f  view %7.1f  leaves %7.1f ps" \
      u_part$index $at_pin $latency($corner) $at_leaf]
  }
  set pin_skew [expr { [tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times] }]
  set all_times [concat $top_times $leaf_times]
  set skew [expr { [tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times] }]
  set match [expr { [tcl::mathop::+ {*}$leaf_times] / 8.0 - $top_mean }]
  puts $report [format "%-22s %7.1f ps" "skew at copy pins" $pin_skew]
  puts $report [format "%-22s %7.1f ps" "copy leaves - top mean" $match]
  puts $report [format "%-22s %7.1f ps" "skew across hierarchy" $skew]
}

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } {
    incr buffers
  }
}
puts $report ""
puts $report "tree buffers $buffers"
close $report

set file [open $::env(TOP_TREE_REPORT)]
puts [read $file]
close $file
