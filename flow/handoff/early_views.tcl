# =============================================================================
# early_views.tcl  Early clock-to-output copy of a timing view
# =============================================================================

set corner $::env(HANDOFF_CORNER)
set level  $::env(HANDOFF_LEVEL)

# -----------------------------------------------------------------------------
# Clock-to-output tables of the view
# -----------------------------------------------------------------------------
# Each line is read as a group, an attribute, a complex attribute or a
# closing brace, and anything else stops the session.
set view_file [open $::env(HANDOFF_VIEW)]
set lines [split [string trimright [read $view_file] "\n"] "\n"]
close $view_file

set stack {}
set tables {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*$} $line]} {
  } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
    lappend stack [dict create kind $kind name $name]
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {$stack eq ""} {
      error "early: $::env(HANDOFF_VIEW) line $number: unbalanced brace"
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
    if {$attribute ne "values" || [llength $stack] < 3} continue
    set table [dict get [lindex $stack end] kind]
    set timing [lindex $stack end-1]
    set pin [lindex $stack end-2]
    if {[dict get $timing kind] ne "timing" || [dict get $pin kind] ne "pin"} continue
    if {![dict exists $pin direction]} {
      error "early: $::env(HANDOFF_VIEW) line $number: pin [dict get $pin name] has no direction"
    }
    if {[dict get $pin direction] ne "output"} continue
    if {![dict exists $timing timing_type] || ![dict exists $timing related_pin]} {
      error "early: $::env(HANDOFF_VIEW) line $number: output table before its arc's type and clock"
    }
    if {[dict get $timing timing_type] ne "rising_edge"} {
      error "early: $::env(HANDOFF_VIEW) line $number: [dict get $pin name] has a [dict get $timing timing_type] arc"
    }
    if {$table in {cell_rise cell_fall}} {
      lappend tables [list [expr {$number - 1}] [dict get $pin name] [dict get $timing related_pin] \
                        [string range $table 5 end]]
    }
  } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> attribute value]} {
    if {$stack ne ""} {
      set frame [lindex $stack end]
      dict set frame $attribute $value
      lset stack end $frame
    }
  } else {
    error "early: $::env(HANDOFF_VIEW) line $number: unparsed line: [string trim $line]"
  }
}
if {$stack ne ""} {
  error "early: $::env(HANDOFF_VIEW): [llength $stack] groups not closed"
}
if {$tables eq ""} {
  error "early: $::env(HANDOFF_VIEW): no clock-to-output table"
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] libs.tcl]
read_kit_corner $corner

read_verilog $::env(HANDOFF_PART_NETLIST)
if {$level eq "skc_top"} {
  read_verilog $::env(HANDOFF_TOP_NETLIST)
}
link_design $level

# The top is timed flat, with each copy's parasitics under its own path.
if {$level eq "skc_top"} {
  read_spef $::env(HANDOFF_TOP_SPEF)
  set copies [get_cells -quiet -filter "ref_name == skc_part" *]
  if {$copies eq ""} {
    error "early: no copy of skc_part in the top's netlist"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(HANDOFF_PART_SPEF)
  }
} else {
  read_spef $::env(HANDOFF_PART_SPEF)
}

# Clock loads and spare gates drive no net and carry no parasitics. A net
# that crosses a copy's boundary is read in two parts, one from each SPEF,
# and OpenSTA lists its driver or first loads inside the copy, so it is
# left out too. The copy's netlist gives some ports a net of another name.
set netlist [open $::env(HANDOFF_PART_NETLIST)]
set aliases [lmap {match alias} [regexp -all -inline -line {^\s*assign\s+\S+\s*=\s*(\S+?)\s*;} [read $netlist]] {
  set alias
}]
close $netlist

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [get_property $pin direction] eq "input"} continue
  if {[regexp {^(u_part\d+)/(.+)$} [get_full_name $net] -> copy local]
      && ([sta::find_pin $copy/$local] ni {"" NULL} || $local in $aliases)} continue
  lappend unannotated $name
}
if {$unannotated ne ""} {
  error "early: [llength $unannotated] connected drivers without parasitics, first [lindex $unannotated 0]"
}

# -----------------------------------------------------------------------------
# Conditions of the view
# -----------------------------------------------------------------------------
# As the view is written: clocks from their ports with no driving cell, the
# shared SDC's load on every output, no derate and no output delay.
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_load\s+([\d.]+)\s+\[all_outputs\]} $sdc -> load]} {
  error "early: no output load in $::env(HANDOFF_SDC)"
}
set clocks {}
foreach {match name variable port} [regexp -all -inline {create_clock -name (\w+)\s+-period \$(\w+)\s+\[get_ports (\w+)\]} $sdc] {
  if {![regexp -line "^\\s*set $variable (\\d+)" $sdc -> period]} {
    error "early: no period for $name in $::env(HANDOFF_SDC)"
  }
  create_clock -name $name -period $period [get_ports $port]
  dict set clocks $port $name
}
if {$clocks eq ""} {
  error "early: no clock in $::env(HANDOFF_SDC)"
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![string is double -strict [get_property $pin arrival_max_rise]]
      && ![string is double -strict [get_property $pin arrival_max_fall]]} {
    incr unclocked
  }
}
if {$unclocked} {
  error "early: $unclocked register clock pins without a clock arrival"
}

# -----------------------------------------------------------------------------
# Early less late clock-to-output
# -----------------------------------------------------------------------------
set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_name $port] $port
}

proc arrival {port clock edge side} {
  set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side -unconstrained] 0]
  if {$path eq ""} {
    return ""
  }
  set value [$path data_arrival_time]
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    return ""
  }
  return [expr {$value * 1e12}]
}

set shift {}
set untimed {}
puts "early arcs: pin, clock, edge, late ps, early ps, early less late ps"
foreach table $tables {
  lassign $table index pin related edge
  if {[dict exists $shift $pin,$related,$edge] || "$pin,$related,$edge" in $untimed} continue
  if {![dict exists $outputs $pin]} {
    error "early: view output $pin is no output of the netlist"
  }
  if {![dict exists $clocks $related]} {
    error "early: $pin is related to $related, which the SDC does not clock"
  }
  set clock [dict get $clocks $related]
  set late [arrival [dict get $outputs $pin] $clock $edge max]
  set early [arrival [dict get $outputs $pin] $clock $edge min]
  if {$late eq "" || $early eq ""} {
    lappend untimed $pin,$related,$edge
    puts "early arcs: $pin $clock $edge no timed path"
    continue
  }
  if {$early > $late + 1e-3} {
    error "early: $pin $edge early arrival [format %.2f $early] ps after the late [format %.2f $late] ps"
  }
  dict set shift $pin,$related,$edge [expr {$early - $late}]
  puts [format "early arcs: %s %s %s %.2f %.2f %+.2f" $pin $clock $edge $late $early [expr {$early - $late}]]
}

# -----------------------------------------------------------------------------
# Early view
# -----------------------------------------------------------------------------
# Only the rising_edge delay tables of the outputs move, every point by the
# difference at the view's load. Checks, transitions and the clock tree arcs
# stay as in the late view.
set moved 0
set kept 0
set largest {0 ""}
foreach table $tables {
  lassign $table index pin related edge
  if {![dict exists $shift $pin,$related,$edge]} {
    incr kept
    continue
  }
  set delta [dict get $shift $pin,$related,$edge]
  set line [lindex $lines $index]
  if {![regexp {^(\s*values\()(.*)(\)\s*;\s*)$} $line -> head rows tail]
      || ![regexp {^"[^"]*"(\s*,\s*"[^"]*")*$} $rows]} {
    error "early: $::env(HANDOFF_VIEW) line [expr {$index + 1}]: unparsed table: [string trim $line]"
  }
  set moved_rows {}
  foreach row [regexp -all -inline {"[^"]*"} $rows] {
    set values {}
    foreach value [split [string trim $row {"}] ","] {
      set value [string trim $value]
      if {![string is double -strict $value]} {
        error "early: $::env(HANDOFF_VIEW) line [expr {$index + 1}]: unparsed value $value"
      }
      lappend values [format %.5f [expr {$value + $delta}]]
    }
    lappend moved_rows "\"[join $values ,]\""
  }
  lset lines $index "$head[join $moved_rows {, }]$tail"
  incr moved
  if {$delta < [lindex $largest 0]} {
    set largest [list $delta "$pin $edge"]
  }
}

if {![regexp {^library \((\w+)\) \{$} [lindex $lines 0] -> library]} {
  error "early: $::env(HANDOFF_VIEW) does not start with its library group"
}
lset lines 0 "library (${library}_early) \{"

set sink [open $::env(HANDOFF_EARLY_VIEW) w]
puts $sink [join $lines "\n"]
close $sink
puts [format "early: %s %d clock-to-output tables moved, largest %+.1f ps (%s), %d without a timed path kept" \
        $corner $moved {*}$largest $kept]
