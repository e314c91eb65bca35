# =============================================================================
# compare_views.tcl  A level's timing view and its netlist timed alike
# =============================================================================
# Environment: VIEWS_LIBS, VIEWS_LEVEL, VIEWS_CLOCKS, VIEWS_LOAD,
# VIEWS_CLOCK_SLEW, VIEWS_DERATES, VIEWS_EXCEPTIONS, VIEWS_TABLE, and either
# VIEWS_VIEW with VIEWS_EARLY_VIEW and VIEWS_WRAPPER, or VIEWS_PART_NETLIST,
# VIEWS_PART_SPEF, VIEWS_PORT_ALIASES and, for the top, VIEWS_TOP_NETLIST,
# VIEWS_TOP_SPEF and VIEWS_COPIES.

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# The view in a wrapper, or the netlist with its parasitics
# -----------------------------------------------------------------------------
# The view is timed as the chip reads it, so that its output pins' own
# capacitance and the consumer's table lookup count as they will there. The
# early view serves the min side, the late view the max side.
set unannotated {}
set boundary 0
if {[info exists ::env(VIEWS_VIEW)]} {
  read_liberty -max $::env(VIEWS_VIEW)
  read_liberty -min $::env(VIEWS_EARLY_VIEW)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_LEVEL)_view
} else {
  read_verilog $::env(VIEWS_PART_NETLIST)
  if {$::env(VIEWS_LEVEL) eq "skc_top"} {
    read_verilog $::env(VIEWS_TOP_NETLIST)
  }
  link_design $::env(VIEWS_LEVEL)

  # parasitics, each copy under its own path
  if {$::env(VIEWS_LEVEL) eq "skc_top"} {
    read_spef $::env(VIEWS_TOP_SPEF)
    for {set copy 0} {$copy < $::env(VIEWS_COPIES)} {incr copy} {
      read_spef -path u_part$copy $::env(VIEWS_PART_SPEF)
    }
  } else {
    read_spef $::env(VIEWS_PART_SPEF)
  }

  # Clock loads and spare gates drive no net and carry no parasitics. A net
  # that crosses a copy's boundary, under the port's name or under a name
  # that the copy's netlist assigns to a port, is read in two parts, one from
  # each SPEF, and OpenSTA lists its driver or first loads inside the copy;
  # those are counted apart.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[regexp {^(u_part\d+)/(.+)$} [get_full_name $net] -> copy local]
        && ([sta::find_pin $copy/$local] ni {"" NULL} || $local in $::env(VIEWS_PORT_ALIASES))} {
      incr boundary
    } elseif {[get_property $pin direction] ne "input"} {
      lappend unannotated $name
    }
  }
}

# -----------------------------------------------------------------------------
# Conditions of the view
# -----------------------------------------------------------------------------
# Ports as write_timing_model sees them in the views scripts: no driving cell,
# no transition on the data inputs, the SDC's load on the outputs, and no
# clock uncertainty, which the model leaves to the level above.
set clock_ports {}
foreach {name period} $::env(VIEWS_CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
  lappend clock_ports $name
}
set_propagated_clock [all_clocks]
set_load $::env(VIEWS_LOAD) [all_outputs]

set data_inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_name $port }] \
                              "^([join $clock_ports |])$"]]

set table [open $::env(VIEWS_TABLE) w]
puts $table "unannotated\t[llength $unannotated]\t[lindex $unannotated 0]"
puts $table "boundary\t$boundary"

# -----------------------------------------------------------------------------
# Registers without a clock
# -----------------------------------------------------------------------------
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![string is double -strict [get_property $pin arrival_max_rise]]
      && ![string is double -strict [get_property $pin arrival_max_fall]]} {
    incr unclocked
    if {$unclocked <= 5} {
      puts $table "unclocked\t[get_full_name $pin]"
    }
  }
}
puts $table "registers\t[llength [all_registers -clock_pins]]\t$unclocked"

# -----------------------------------------------------------------------------
# Clock-to-output, plain timing
# -----------------------------------------------------------------------------
# The consumer derates the view's delay arcs itself, so these are compared
# without derate, as the views are written.
proc time_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    return none
  }
  return [format %.4f [expr {$value * 1e12}]]
}

foreach port [all_outputs] {
  foreach edge {rise fall} {
    foreach {side name} {max late min early} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained] 0]
      if {$path eq "" || [get_property $path startpoint_clock] eq ""} {
        puts $table "output\t[get_name $port]\t$edge\t$name\tnone\t-\t-"
        continue
      }
      puts $table [join [list output [get_name $port] $edge $name [time_value [$path data_arrival_time]] \
                           [get_name [get_property $path startpoint_clock]] \
                           [get_full_name [get_property $path startpoint]]] "\t"]
    }
  }
}

# -----------------------------------------------------------------------------
# Input checks, derated timing
# -----------------------------------------------------------------------------
# The consumer derates no check arc, so the views carry the level's derates
# in their input checks and are compared with derated timing. Each input
# starts at 0 ps on a virtual clock of one core period, which puts every
# setup capture one period later and every hold capture at the launch, also
# for hclk at twice the period. A virtual clock keeps the SDC's exceptions
# between the real clocks off these paths, and only those on ports apply.
create_clock -name port_launch -period [lindex $::env(VIEWS_CLOCKS) 1]
set_input_delay 0 -clock port_launch $data_inputs
eval $::env(VIEWS_EXCEPTIONS)
eval $::env(VIEWS_DERATES)
if {$::env(VIEWS_CLOCK_SLEW) > 0} {
  set_input_transition -max $::env(VIEWS_CLOCK_SLEW) [get_ports [lindex $clock_ports 0]]
}

# OpenSTA gives an input that drives nothing a slack of 0 ps.
proc drives_nothing {port} {
  set pin [sta::find_pin [get_name $port]]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set driven [$edges has_next]
  $edges finish
  return [expr {!$driven}]
}

set period [lindex $::env(VIEWS_CLOCKS) 1]
foreach port $data_inputs {
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    set hold [get_property $port slack_min_$edge]
    if {[drives_nothing $port]} {
      set setup none
      set hold none
    }
    set setup [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? $period - $setup : "none"}]
    set hold [expr {[string is double -strict $hold] && abs($hold) < 1e6 ? -$hold : "none"}]
    foreach {check value} [list setup $setup hold $hold] {
      if {$value ne "none"} {
        set value [format %.4f $value]
      }
      puts $table "input\t[get_name $port]\t$edge\t$check\t$value"
    }
  }
}

puts $table "done"
close $table
puts "views: table written"
