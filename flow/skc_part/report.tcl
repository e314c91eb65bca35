# =============================================================================
# report.tcl  Placed timing at SS, cells and utilization
# =============================================================================

source $::env(PART_FLOW_DIR)/slow_libs.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells between a path's start and end, the launch and capture flops aside.
# A pin's instance is its name up to the last slash; a port has no slash.
proc depth {path_end} {
  set seen {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {$inst ni $seen} {
      lappend seen $inst
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  return [expr {[llength $seen] - ([string first / $start] < 0 ? 1 : 2)}]
}

proc path_line {path_end} {
  return [format "%8.1f  %3d  %-55s %s" [get_property $path_end slack] [depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# -----------------------------------------------------------------------------
# Setup at SS
# -----------------------------------------------------------------------------
puts "report: corner SS 0.63 V 100 C, placement parasitics, functional mode"
puts "report: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "report: TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "report: failing endpoints [sta::endpoint_violation_count max]"

puts "\nreport: worst paths (slack ps, depth, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts [path_line $path_end]
}

# -----------------------------------------------------------------------------
# R stage (SRAM read to P registers) and P stage (allow to O registers)
# -----------------------------------------------------------------------------
foreach {stage pattern} {R *u_pipe.p_* P *u_pipe.o_*} {
  set registers [get_cells -filter "ref_name =~ SDFH*" $pattern]
  set ends [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  set worst [find_timing_paths -path_delay max -to $ends -group_path_count 1000 -endpoint_path_count 1]
  set negative 0
  foreach path_end $worst {
    if {[get_property $path_end slack] < 0} {
      incr negative
    }
  }
  puts "\nreport: $stage-stage endpoints: [llength $ends] pins of [llength $registers] registers,\
    $negative failing, worst three:"
  foreach path_end [lrange $worst 0 2] {
    puts [path_line $path_end]
  }
}

# -----------------------------------------------------------------------------
# Cells, area and flavours
# -----------------------------------------------------------------------------
set counts [dict create]
set areas  [dict create]
set total 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    set kind taps
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    set kind [dict get {R RVT L LVT SL SLVT} $flavour]
    incr total
  } else {
    set kind other
  }
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0) + $area}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area [expr {$macro_area + [tcl::mathop::+ {*}[dict values $areas]]}]
puts "\nreport: cells (taps aside) $total"
dict for {kind count} $counts {
  set share [expr {$kind in {RVT LVT SLVT} ? [format "  %5.1f%% of cells" [expr {100.0 * $count / max($total, 1)}]] : ""}]
  puts [format "report:   %-5s %6d cells  %8.1f um2%s" $kind $count [dict get $areas $kind] $share]
}
puts [format "report: macros %.1f um2, core %.1f um2, utilization %.1f%%" $macro_area $core_area \
  [expr {100.0 * $placed_area / $core_area}]]

# -----------------------------------------------------------------------------
# Scan and clock gates
# -----------------------------------------------------------------------------
set scan 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
}
puts "report: scan flops $scan, clock gates $gates"
