# =============================================================================
# post_cts.tcl  SRAM clocks, constraints again, repair after the tree
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins on leaf buffers of their own
# -----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer, driven from the net that feeds the register
# leaf buffer nearest its clock pin, so that it sits one buffer deep like the
# registers. Hung straight on a register leaf, the SRAMs came 25 ps late and
# slowed that leaf's registers.
proc tree_leaf_buffers {root} {
  set leaf_buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        set next [[[$pin getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaf_buffers [$driver getInst]
    }
  }
  return $leaf_buffers
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
  lassign $entry pin net_name
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaf_buffers [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || !$found} {
    utl::error FLW 941 "no register leaf for [$sram getName] on $net_name"
  }

  set stem [string map {\\ "" [ _ ] _ . _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$stem]
  set leaf_net [odb::dbNet_create $block clknet_sram_$stem]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s clk on its own leaf buffer, fed beside %s (%.1f um away)" [$sram getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, which the SDC reads
# only once the tree exists. SDC_FILE is unset by now, so the path comes in
# under PART_SDC.
set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "post_cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# -----------------------------------------------------------------------------
# Repair at both corners and legalize
# -----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

puts "post_cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
  report_clock_skew -hold -scenes $scene -digits 1
}
