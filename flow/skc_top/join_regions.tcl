# =============================================================================
# join_regions.tcl  New buffers join the nearest placement region
# =============================================================================

# The legalizer keeps cells without a group out of every region, so a repair
# buffer dropped over a copy would be pushed into a channel, up to 150 um from
# its net. Each new cell therefore joins the region nearest to it, unless it
# already stands in a channel outside every region.
set block [ord::get_db_block]

set regions {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if { [llength $groups] == 0 } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend regions [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set copies {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend copies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set joined 0
set free   0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set nearest {}
  foreach region $regions {
    lassign $region group x0 y0 x1 y1
    set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
    set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
    set distance [expr { $dx + $dy }]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $group]
    }
  }

  # Cells already in a channel stay free
  if { [lindex $nearest 0] > 0 } {
    set over_copy 0
    foreach copy $copies {
      lassign $copy x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set over_copy 1
        break
      }
    }
    if { !$over_copy } {
      incr free
      continue
    }
  }

  [lindex $nearest 1] addInst $inst
  incr joined
}
puts "Region join: $joined cells joined a region, $free left free in channels"
