# =============================================================================
# eco.tcl  Timing and slew ECO on the routed top
# =============================================================================

# The flow repairs the top on global-route parasitics. Once routed, nets that
# detoured come out longer, so the last slew, setup and hold misses are
# repaired here on the routed database with its extracted parasitics. Cells
# already placed stay where they are, only new and resized cells are
# legalized, and only nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics and the constraints with the tree built
# -----------------------------------------------------------------------------
# The kit's extraction rules have one RC model, so both corners read the
# routed database's own SPEF.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach port [$net getBTerms] {
      lappend pins [$port getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before [cell_state $block]
set nets_before [net_state $block]
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unlocked $inst
  }
}

# The routing layers and capacity adjustments of the flow's global route
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose

# Every cell that was there before and kept its master is locked, so that
# legalization moves only new and resized ones; new cells over a copy join
# the nearest region first.
foreach inst $unlocked {
  if {[dict exists $before [$inst getName]] &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}
foreach inst $unlocked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of the touched nets
# -----------------------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, fill and supplies
# -----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
