# =============================================================================
# top_views.tcl  Abstract and timing view of the routed top
# =============================================================================

set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] libs.tcl]
read_kit_corner $corner
read_liberty $::env(HANDOFF_PART_VIEWS)/skc_part_$corner.lib

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# write_timing_model would count the clock port's driving cell into every arc.
set port_drivers 0
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/skc_top.lef
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
# Written before any timing update: after one, OpenSTA's model also carries
# the late derate of the clock path, which the copy's views do not.
write_timing_model -library_name skc_top_$corner -cell_name skc_top $::env(HANDOFF_DIR)/skc_top_$corner.lib

# -----------------------------------------------------------------------------
# Clock arrival at the top's registers and the copies' clock pins
# -----------------------------------------------------------------------------
# Each latency is the midpoint of the early and late arrival of the rising
# edge, as sign-off measures skew.
proc latency_range {pins} {
  set latencies [lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# The copies' views carry checks against their clock pins, so the copies
# count as registers here and are taken out.
foreach clock {clk hclk} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_part* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  puts [format "views: %s %s mean %.1f ps, %.1f to %.1f ps over %d top registers" $corner $clock \
          [mean_clock_arrival $clock] {*}[latency_range $registers] [llength $registers]]
}
puts [format "views: %s clk %.1f to %.1f ps at the copies' clock pins" $corner \
        {*}[latency_range [get_pins u_part*/clk]]]

# -----------------------------------------------------------------------------
# Derate missing from the view's input checks
# -----------------------------------------------------------------------------
# write_timing_model ignores set_timing_derate, and the top's view is not
# corrected for it. The largest change of an input's worst slack between the
# derated and the plain timing is logged instead, so that the chip can
# allow for it.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    foreach side {min max} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks [get_name $port],$side $slack
      }
    }
  }
  return $slacks
}

set derated [input_slacks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 $sram_cells
set_timing_derate -late  -cell_delay 1.0 $sram_cells
set_timing_derate -late  -cell_check 1.0 $sram_cells
set plain [input_slacks]

foreach side {min max} {
  set largest {0 ""}
  dict for {key slack} $derated {
    if {![string match *,$side $key] || ![dict exists $plain $key]} continue
    set delta [expr {[dict get $plain $key] - $slack}]
    if {$delta > [lindex $largest 0]} {
      set largest [list $delta [lindex [split $key ,] 0]]
    }
  }
  puts [format "views: %s %s checks of the view lack up to %.1f ps of derate (%s)" $corner \
          [dict get {min hold max setup} $side] {*}$largest]
}
