# =============================================================================
# views.tcl  Abstract and timing view of the routed partition
# =============================================================================

set corner $::env(VIEWS_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# write_timing_model would count the clock port's driving cell into every arc.
set port_drivers 0
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/skc_part.lef
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
set view $::env(VIEWS_DIR)/skc_part_$corner.lib
# Written before the slack passes below change derates and transitions, so
# that every arc but the input checks stays as the flow has always written it.
write_timing_model -library_name skc_part_$corner -cell_name skc_part $view.plain

# -----------------------------------------------------------------------------
# Insertion delay the top must match
# -----------------------------------------------------------------------------
puts [format "views: %s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Derate of the input checks
# -----------------------------------------------------------------------------
# write_timing_model ignores set_timing_derate and times the clock pin from an
# ideal edge, and the top derates no check arc. The copy's own insertion and
# input paths would so reach the top's hold and setup checks without their
# OCV. Each input check of the view is moved by the change of its worst slack
# between the derated timing, with the transition that the top's tree
# delivers at the clock pin (T5, rounded up) on late arrivals only, and the
# plain timing from which the view is written.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_name $port }] clk]

# The copy has no path from an input to an output, so the slack at an input
# port is that of its worst input check.
proc worst_slacks {inputs} {
  set slacks {}
  foreach name $inputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
      dict set slacks $name,hold,$edge  [get_property $port slack_min_$edge]
      dict set slacks $name,setup,$edge [get_property $port slack_max_$edge]
    }
  }
  return $slacks
}

set clock_slew [dict get {SS 27 TT 19 FF 16} $corner]
set_input_transition -max $clock_slew [get_ports clk]
set derated [worst_slacks $inputs]

set_input_transition -max 0 [get_ports clk]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 $sram_cells
set_timing_derate -late  -cell_delay 1.0 $sram_cells
set_timing_derate -late  -cell_check 1.0 $sram_cells
set plain [worst_slacks $inputs]

set shift {}
dict for {key slack} $derated {
  set before [dict get $plain $key]
  if {![string is double -strict $slack] || ![string is double -strict $before] || abs($slack) > 1e6} continue
  dict set shift $key [expr {$before - $slack}]
}

# -----------------------------------------------------------------------------
# Derated input checks into the view
# -----------------------------------------------------------------------------
# OpenSTA writes every input check as a scalar group per edge, inside the pin.
set source [open $view.plain]
set sink [open $view w]
set pin ""
set check ""
set edge ""
set moved 0
set largest {0 ""}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : combinational} $line]} {
    error "views: $pin has a path from an input to an output, which the derate of the input checks does not cover"
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [dict exists $shift $pin,$check,$edge] \
              && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set delta [dict get $shift $pin,$check,$edge]
    set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
    incr moved
    if {abs($delta) > abs([lindex $largest 0])} {
      set largest [list $delta "$pin $check $edge"]
    }
  }
  puts $sink $line
}
close $source
close $sink
file delete $view.plain
if {$moved != 4 * [llength [dict keys $shift *,hold,rise]]} {
  error "views: $corner moved $moved input checks, expected four for each of [llength [dict keys $shift *,hold,rise]] inputs"
}
puts [format "views: %s %d input checks derated, largest %+.1f ps (%s)" $corner $moved {*}$largest]
