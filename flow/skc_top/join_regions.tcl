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

# -----------------------------------------------------------------------------
# Padding in the spine centre
# -----------------------------------------------------------------------------
# Every request bus of the eight key-set inputs ends at the arbiter in the
# centre region, and its cells were legalized against each other at the
# region's west end (88% of a 4 um bin in T3's placement, against a density
# of 55%). T3's router left 111 of its 292 violations in that 4 x 12 um spot
# after eight iterations. Each cell of the region keeps one free site on
# either side, which spreads them along the region (47% filled in T3) and
# leaves room for pin access.
foreach group [$block getGroups] {
  if { [$group getName] ne "centre" } {
    continue
  }
  set padded 0
  foreach inst [$group getInsts] {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
  puts "Region join: $padded cells of the centre region padded by one site a side"
}
