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
repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose

# -----------------------------------------------------------------------------
# Edge pins beside the M5 straps
# -----------------------------------------------------------------------------
# The die grid's M5 straps run to the north and south edges, and a pin on M5
# whose edge is less than 0.1 um from one leaves the router no legal access
# (T3: shorts; T4: 98 spacing violations at 0.054 to 0.066 um). Each such pin
# moves along the edge to the nearest free M5 track that is clear, and its
# net is routed again.
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr { round(0.1 * $dbu) }]
set pitch [expr { round(0.048 * $dbu) }]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 10 * $dbu } {
        continue
      }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
proc eco_near_strap { x0 x1 } {
  upvar 1 straps straps clear clear
  foreach strap $straps {
    lassign $strap s0 s1
    if { $x1 + $clear > $s0 && $x0 - $clear < $s1 } {
      return 1
    }
  }
  return 0
}
set edge_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      if { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] } {
        lappend edge_pins [list $port [$box xMin] [$box xMax] [expr { [$box yMin] == [$die yMin] }]]
      }
    }
  }
}
set taken [dict create]
foreach entry $edge_pins {
  lassign $entry port x0 x1 south
  dict set taken [list $south [expr { ($x0 + $x1) / 2 }]] 1
}
set moved_pins {}
foreach entry $edge_pins {
  lassign $entry port x0 x1 south
  if { ![eco_near_strap $x0 $x1] } {
    continue
  }
  set centre [expr { ($x0 + $x1) / 2 }]
  set target {}
  for {set step 1} {$step <= 12 && $target == {}} {incr step} {
    foreach sign {-1 1} {
      set shift [expr { $sign * $step * $pitch }]
      set candidate [expr { $centre + $shift }]
      if { ![dict exists $taken [list $south $candidate]] &&
           ![eco_near_strap [expr { $x0 + $shift }] [expr { $x1 + $shift }]] } {
        set target $candidate
        break
      }
    }
  }
  if { $target == {} } {
    utl::error FLW 962 "eco: no clear M5 track near [$port getName]"
  }
  dict unset taken [list $south $centre]
  dict set taken [list $south $target] 1
  set y [expr { $south ? [$die yMin] : [$die yMax] }]
  place_pin -pin_name [$port getName] -layer M5 \
    -location [list [expr { $target / double($dbu) }] [expr { $y / double($dbu) }]] \
    -pin_size {0.024 0.2} -force_to_die_boundary
  lappend moved_pins [$port getNet]
}
puts "eco: [llength $moved_pins] edge pins moved clear of the M5 straps"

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
foreach net $moved_pins {
  dict set touched [$net getName] $net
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

# The incremental route counts every wire in the database as blockage and
# routes again only the nets whose pins changed after it started. Started
# before the repair (T5), it also counted the old wires of the touched nets,
# found the spine overflowed and ripped up 1,224 more nets, stripping the
# wires of 1,166 untouched ones. It therefore starts once those wires are
# gone, with one pin of every touched net held off until then.
set held {}
dict for {name net} $touched {
  set pin [lindex [$net getITerms] 0]
  if {$pin ne ""} {
    $pin disconnect
    lappend held [list $pin $net]
  }
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
global_route -start_incremental
foreach entry $held {
  lassign $entry pin net
  $pin connect $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
set stripped 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr stripped
  }
}
if {$stripped} {
  utl::error FLW 963 "eco: global route removed the wires of $stripped untouched nets"
}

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
