# =============================================================================
# top_views.tcl  Timing view of the routed top, written from flat timing
# =============================================================================
# The view is written from the delivered netlists and parasitics of both
# levels, the copies timed flat, as integration will time the block. Written
# with the copies as their own views, it was up to 12.6 ps optimistic on
# functional pins and 81.5 ps on the test pins at SS (run R2): the copies'
# views check their inputs as scalars at a 0 ps data slew and launch their
# outputs from a sharp clock edge at the copy's pin.

set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] libs.tcl]
read_kit_corner $corner

read_verilog $::env(HANDOFF_PART_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design skc_top

# parasitics, each copy under its own path
read_spef $::env(HANDOFF_TOP_SPEF)
set copies [get_cells -quiet -filter "ref_name == skc_part" *]
if {$copies eq ""} {
  error "views: no copy of skc_part in the top's netlist"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(HANDOFF_PART_SPEF)
}

# write_timing_model would count the clock port's driving cell into every arc.
# The SDC is read without ::clock_tree_built, so that the port budgets count
# from an ideal clock edge. Counted from a register's arrival, the derated
# slack below also carried the derate of that register's clock latency, and
# the view's input checks came out up to 40.0 ps pessimistic at SS (T13E).
set port_drivers 0
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
# Written before any timing update, as the copy's views are.
set view $::env(HANDOFF_DIR)/skc_top_$corner.lib
write_timing_model -library_name skc_top_$corner -cell_name skc_top $view.plain

set unclocked [lsearch -all -inline -not -regexp \
                 [lmap pin [all_registers -clock_pins] {
                   expr {[string is double -strict [get_property $pin arrival_max_rise]]
                         || [string is double -strict [get_property $pin arrival_max_fall]] ? "" : [get_full_name $pin]}
                 }] {^$}]
if {$unclocked ne ""} {
  error "views: $corner [llength $unclocked] register clock pins without a clock arrival, first [lindex $unclocked 0]"
}

# -----------------------------------------------------------------------------
# Clock arrival at the top's registers and the copies' registers
# -----------------------------------------------------------------------------
# Each latency is the midpoint of the early and late arrival of the rising
# edge, as sign-off measures skew.
proc latency_range {pins} {
  set latencies [lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

foreach clock {clk hclk} {
  set top {}
  set inside {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_part* [get_full_name $pin]]} {
      lappend inside $pin
    } else {
      lappend top $pin
    }
  }
  puts [format "views: %s %s %.1f to %.1f ps over %d top registers" $corner $clock \
          {*}[latency_range $top] [llength $top]]
  if {$inside ne ""} {
    puts [format "views: %s %s %.1f to %.1f ps over %d registers and SRAMs of the copies" $corner $clock \
            {*}[latency_range $inside] [llength $inside]]
  }
}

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

# scan_en and test_mode stay free in the shared SDC, so they have no slack,
# and their checks kept the plain timing: 86.7 ps short of the derated timing
# in setup and 47.2 ps in hold at SS (T13E). Every data input without a slack
# is timed here from a virtual clock of one core period at 0 ps, as the views
# check times each input, for both timings.
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
set free {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name ni $clock_ports && ![dict exists $derated $name,setup,rise] && ![dict exists $derated $name,setup,fall]} {
    lappend free $name
  }
}
if {$free ne ""} {
  create_clock -name port_launch -period $clock_period
  set_input_delay 0 -clock port_launch [get_ports $free]
  set derated [input_slacks]
}
puts "views: $corner inputs timed from a virtual clock: [expr {$free eq {} ? {none} : [join $free {, }]}]"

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
set kept_checks {}
set largest {0 ""}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^\s*values\(} $line]
            && ![regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    error "views: $corner $pin $check: unparsed check table: [string trim $line]"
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
      lappend kept_checks "$pin $check $edge"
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
puts "views: $corner checks kept: [expr {$kept_checks eq {} ? {none} : [join [lsort -unique $kept_checks] {, }]}]"
