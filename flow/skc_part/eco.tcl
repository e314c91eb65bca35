# =============================================================================
# eco.tcl  Timing ECO on the routed partition
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics and the constraints with the tree built
# -----------------------------------------------------------------------------
# The kit's extraction rules have one RC model, so both corners read the
# routed database's own SPEF.
set ::clock_tree_built 1
source $::env(PART_SDC)
source $::env(PART_FLOW_DIR)/allow_margin.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every cell that is already there is locked, so that legalization moves only
# new and resized ones. Wires are kept except on nets whose pins changed.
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

global_route -start_incremental

# The chains are stitched after the ports are buffered, so each chain's last
# flop drives its scan_out port straight. A buffer beside the port is added
# here.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set index [string map {scan_out "" [ "" ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set fed [odb::dbNet_create $block scan_out_buffered_$index]
  $port disconnect
  $port connect $fed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $fed
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$buffer getName] drives [$port getName]"
}

repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose

# -----------------------------------------------------------------------------
# Spare top-up
# -----------------------------------------------------------------------------
# The spare groups are sized at 2% of the cell area after global placement;
# the clock tree and the hold repair then grow the cells, so that P7 ended at
# 1.91%. Groups of gates alone (no flop, so the clock tree stays as it is)
# are added beside the existing groups, in name order, until spares make
# ECO_SPARE_SHARE of the cell area.
set top_up_cells {
  nand  NAND2x1_ASAP7_75t_R
  nor   NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  aoi   AOI22x1_ASAP7_75t_R
  oai   OAI22x1_ASAP7_75t_R
  ao    AO22x1_ASAP7_75t_R
}
proc eco_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set spares 0.0
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $area}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      set spares [expr {$spares + $area}]
      if {[string match *_tie [$inst getName]]} {
        dict set groups [scan $number %d] $inst
      }
    }
  }
  return [list $cells $spares $groups]
}
lassign [eco_areas $block] cell_area spare_area spare_groups
set top_up {}
if {![dict size $spare_groups]} {
  utl::error FLW 961 "eco: no spare group to top up"
}
set anchors [lsort -integer [dict keys $spare_groups]]
set next [expr {[lindex $anchors end] + 1}]
set dbu [$block getDbUnitsPerMicron]
set added 0
while {$spare_area < $::env(ECO_SPARE_SHARE) * $cell_area} {
  set anchor [dict get $spare_groups [lindex $anchors [expr {$added % [llength $anchors]}]]]
  lassign [$anchor getLocation] x y
  set x [expr {$x + 3 * $dbu}]
  set prefix spare_[format %02d $next]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  lappend top_up $tie
  foreach {kind cell} $top_up_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    lappend top_up $inst
  }
  foreach inst [lrange $top_up end-6 end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr next
  incr added
  lassign [eco_areas $block] cell_area spare_area spare_groups
}
puts "eco: $added gate-only spare groups added, spares [format %.2f [expr {100.0 * $spare_area / $cell_area}]]%\
 of [format %.1f $cell_area] um2"

foreach inst $unlocked {
  if {[dict exists $before [$inst getName]] &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unlocked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $top_up {
  $inst setDoNotTouch 1
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
