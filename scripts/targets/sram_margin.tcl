# =============================================================================
# sram_margin.tcl  SRAM paths at one corner, as signed off and scaled
# =============================================================================
# Environment: MARGIN_LIBS, MARGIN_NETLISTS, MARGIN_DESIGN, MARGIN_SDC,
# MARGIN_CORNER, MARGIN_LATE, MARGIN_EARLY, MARGIN_DERATE, and either
# MARGIN_SPEF (the copy alone) or MARGIN_TOP_SPEF, MARGIN_PART_SPEF and
# MARGIN_COPIES (the block flat).

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(MARGIN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MARGIN_DESIGN)

# parasitics
if {[info exists ::env(MARGIN_TOP_SPEF)]} {
  read_spef $::env(MARGIN_TOP_SPEF)
  for {set copy 0} {$copy < $::env(MARGIN_COPIES)} {incr copy} {
    read_spef -path u_part$copy $::env(MARGIN_PART_SPEF)
  }
} elseif {[info exists ::env(MARGIN_SPEF)]} {
  read_spef $::env(MARGIN_SPEF)
}

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once it is told that the tree is built.
set ::clock_tree_built 1

# The top's port budgets count from the register of the top nearest the mean
# arrival of its own registers, as in flat timing.
if {$::env(MARGIN_DESIGN) eq "skc_top"} {
  source [file join [file dirname [info script]] flat_reference.tcl]
  flat_reference
  puts "MARGIN reference $::flat_reference_pin"
}

read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# SRAM pins
# -----------------------------------------------------------------------------
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_outputs {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams] {
  set port [get_property $pin lib_pin_name]
  if {[get_property $pin direction] eq "output"} {
    lappend sram_outputs $pin
  } elseif {$port ne "clk"} {
    lappend sram_inputs $pin
  }
}
puts "MARGIN srams [llength $srams] outputs [llength $sram_outputs] inputs [llength $sram_inputs]"

# Every register needs a clock arrival, or its paths drop out unseen.
set unclocked {}
set registers [all_registers -clock_pins]
foreach pin $registers {
  if {![string is double -strict [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "MARGIN registers [llength $registers] unclocked [llength $unclocked] [lindex $unclocked 0]"

# One SRAM's read arc and address check, shown under each derate
set sample [lindex $srams 0]
set sample_name [get_full_name $sample]
foreach pin [get_pins -of_objects $sample] {
  switch -- [get_property $pin lib_pin_name] {
    clk          { set sample_clk $pin }
    rd_out\[0\]  { set sample_out $pin }
    addr_in\[0\] { set sample_in $pin }
  }
}

proc report_sample {label kind} {
  global sample_name sample_clk sample_out sample_in
  set side [expr {$kind eq "max" ? "setup" : "hold"}]
  set launch [get_property $sample_clk [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set output ""
  set paths [find_timing_paths -path_delay $kind -through $sample_out]
  if {[llength $paths]} {
    foreach point [get_property [lindex $paths 0] points] {
      if {[get_property $point pin] eq $sample_out} {
        set output [get_property $point arrival]
      }
    }
  }
  if {![string is double -strict $launch] || $output eq ""} {
    puts "MARGIN arc $label $kind none"
  } else {
    puts [format "MARGIN arc %s %s %.1f %s" $label $kind [expr {$output - $launch}] $sample_name]
  }
  puts "MARGIN section $label $side check at $sample_name/addr_in\[0\]"
  report_checks -path_delay $kind -to $sample_in -digits 1
}

# -----------------------------------------------------------------------------
# Worst slacks
# -----------------------------------------------------------------------------
# Each figure is the worst path of its group, written with the endpoint and
# the number of endpoints below zero.
proc report_group {label figure kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -endpoint_path_count 1 \
    -group_path_count 100000 -slack_max 0]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set worst [find_timing_paths -path_delay $kind {*}$args]
  if {![llength $worst]} {
    puts "MARGIN slack $label $figure none"
    return
  }
  set path [lindex $worst 0]
  puts [format "MARGIN slack %s %s %.1f %d %s %s" $label $figure [get_property $path slack] $failing \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  puts "MARGIN section $label $figure"
  report_checks -path_delay $kind {*}$args -digits 1
}

proc report_all {label} {
  global sram_outputs sram_inputs
  report_sample $label max
  report_sample $label min
  if {$::env(MARGIN_CORNER) eq "SS"} {
    report_group $label r_setup max -through $sram_outputs
    report_group $label input_setup max -to $sram_inputs
  } else {
    report_group $label input_hold min -to $sram_inputs
    report_group $label r_hold min -through $sram_outputs
  }
  puts [format "MARGIN design %s %.1f %.1f" $label [worst_slack -max] [worst_slack -min]]
}

# the SRAMs as sign-off times them
report_all signoff

# The late factor moves the read and its setup checks to SS and the early
# factor moves the read to FF. Cell delays keep the 5% on-chip variation of
# every other cell, and no check is made shorter than the typical view's.
set late $::env(MARGIN_LATE)
set early $::env(MARGIN_EARLY)
set derate $::env(MARGIN_DERATE)
if {$::env(MARGIN_CORNER) eq "SS"} {
  set scale $late
  set setup_check $late
} else {
  set scale $early
  set setup_check 1.0
}
set_timing_derate -early -cell_delay [expr {$scale * (1.0 - $derate)}] $sram_cells
set_timing_derate -late  -cell_delay [expr {$scale * (1.0 + $derate)}] $sram_cells
set_timing_derate -late  -cell_check $setup_check $sram_cells
set_timing_derate -early -cell_check 1.0 $sram_cells
puts [format "MARGIN scaled by %.3f, setup check by %.3f" $scale $setup_check]

report_all scaled
puts "MARGIN done"
