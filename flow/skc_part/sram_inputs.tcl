# =============================================================================
# sram_inputs.tcl  SRAM input margin by threshold swaps
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_sram_in.odb 5_sram_in.sdc
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(PART_SDC)
source $::env(PART_FLOW_DIR)/allow_margin.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SRAM_SPEF)
}

# The SRAMs have a typical view only. Their setup checks are scaled to the
# slow corner by the kit's SRAM device factor, as the SRAM margin estimate
# does, and the paths into them are given that margin here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_check $::env(SRAM_LATE) $sram_cells

set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
    lappend sram_inputs $pin
  }
}

proc sram_slack {} {
  global sram_inputs
  set paths [find_timing_paths -path_delay max -to $sram_inputs]
  return [get_property [lindex $paths 0] slack]
}

set target $::env(SRAM_TARGET)
set setup_before [sram_slack]
set design_setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "sram_inputs: before, SRAM input setup %.1f ps, design setup %.1f ps, hold %.1f ps" \
  $setup_before $design_setup_before $hold_before]

# -----------------------------------------------------------------------------
# Cells that the timing view sees
# -----------------------------------------------------------------------------
# Cells on a path from an input port or to an output port are left as they
# are, and so is every cell that shares a net with one of them: an LVT input
# loads its net differently, which moves the slew on that net. The copy's
# timing view and the top's timing so stay exactly as they were.
set boundary [dict create]
foreach port [all_inputs] {
  if {[get_name $port] in {clk scan_en test_mode}} continue
  foreach cell [get_fanout -from $port -only_cells -flat] {
    dict set boundary [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -only_cells -flat] {
    dict set boundary [get_full_name $cell] 1
  }
}
puts "sram_inputs: [dict size $boundary] cells on boundary paths"

proc beside_boundary {name boundary} {
  foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[dict exists $boundary [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
# RVT gates on the worst path into an SRAM take the LVT cell of the same
# footprint, slowest arc first, until the path meets the target. A swap that
# lowers the design's worst hold slack is undone.
proc swap_candidates {path boundary refused} {
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $base] &&
          ![dict exists $boundary $name] && ![beside_boundary $name $boundary] && ![dict exists $refused $name] &&
          ![string match spare_* $name] && ![[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        lappend candidates [list [expr {$arrival - $previous}] $name $master ${base}_ASAP7_75t_L]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

set hold_floor [expr {$hold_before - 0.05}]
set swapped {}
set refused [dict create]
while {[set slack [sram_slack]] < $target} {
  set path [lindex [find_timing_paths -path_delay max -to $sram_inputs] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set candidates [swap_candidates $path $boundary $refused]
  if {![llength $candidates]} {
    puts [format "sram_inputs: no cell left to swap on the path to %s at %.1f ps" $endpoint $slack]
    break
  }
  lassign [lindex $candidates 0] delay name master lvt
  replace_cell $name $lvt
  set hold [worst_slack -min]
  if {$hold < $hold_floor} {
    replace_cell $name $master
    dict set refused $name 1
    puts [format "sram_inputs: %s kept as %s, hold would fall to %.1f ps" $name $master $hold]
    continue
  }
  lappend swapped [list $name $master $lvt]
  puts [format "sram_inputs: %-40s %-22s -> %-22s %5.1f ps, path to %s was %.1f ps" \
    $name $master $lvt $delay $endpoint $slack]
}

set setup_after [sram_slack]
set design_setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "sram_inputs: after %d swaps, SRAM input setup %.1f ps, design setup %.1f ps, hold %.1f ps" \
  [llength $swapped] $setup_after $design_setup_after $hold_after]
if {$setup_after < $target} {
  utl::error FLW 970 [format "sram_inputs: SRAM input setup %.1f ps, below the target of %.1f ps" $setup_after $target]
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
# A swap keeps the footprint and the pins, so placement and wires stand. The
# constraints are the input's: written from this session, they would carry
# the scaled SRAM check into every later stage.
set report [open $::env(REPORTS_DIR)/5_sram_swaps.txt w]
foreach swap $swapped {
  puts $report [join $swap " "]
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_sram_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
