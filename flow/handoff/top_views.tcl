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
set view $::env(HANDOFF_DIR)/skc_top_$corner.lib
write_timing_model -library_name skc_top_$corner -cell_name skc_top $view.plain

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
# Derate of the input checks
# -----------------------------------------------------------------------------
# write_timing_model ignores set_timing_derate, and the chip derates no check
# arc, so the view's input checks would lack the top's OCV and that of the
# copies' paths behind them (up to 62 ps of setup at SS on T13E). Each input
# check is moved by the change of its input's worst slack between the derated
# and the plain timing, as in the copy's views.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set slacks [get_name $port],[dict get {min hold max setup} $side],$edge $slack
        }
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

set shift {}
dict for {key slack} $derated {
  if {[dict exists $plain $key]} {
    dict set shift $key [expr {[dict get $plain $key] - $slack}]
  }
}

# The SDC bounds the asynchronous resets by a set_max_delay that ignores
# clock latency, which a check arc cannot carry, and write_timing_model
# takes the capture latency off their setup checks. These checks are set
# from the bound and the derated slack instead, as the chip's copy of the
# exception also leaves the view's clock latency out.
set bounded {}
foreach name {rst_n hrst_n} {
  foreach edge {rise fall} {
    if {[dict exists $derated $name,setup,$edge]} {
      dict set bounded $name,setup,$edge [expr {$clock_period - [dict get $derated $name,setup,$edge]}]
    }
  }
}

# -----------------------------------------------------------------------------
# Derated input checks into the view
# -----------------------------------------------------------------------------
# OpenSTA writes every input check as a scalar group per edge, inside the pin.
# A check without a timed path keeps its value and is counted.
set source [open $view.plain]
set sink [open $view w]
set pin ""
set check ""
set edge ""
set moved 0
set kept 0
set largest {0 ""}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    if {[dict exists $bounded $pin,$check,$edge]} {
      set line [format "%s%.5f%s" $head [dict get $bounded $pin,$check,$edge] $tail]
      incr moved
    } elseif {[dict exists $shift $pin,$check,$edge]} {
      set delta [dict get $shift $pin,$check,$edge]
      set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
      incr moved
      if {abs($delta) > abs([lindex $largest 0])} {
        set largest [list $delta "$pin $check $edge"]
      }
    } else {
      incr kept
    }
  }
  puts $sink $line
}
close $source
close $sink
file delete $view.plain
if {$moved == 0} {
  error "views: $corner moved no input check of the top's view"
}
puts [format "views: %s %d input checks derated, largest %+.1f ps (%s), %d without a timed path kept" \
        $corner $moved {*}$largest $kept]
