# =============================================================================
# spread_centre.tcl  Cells of the spine's centre region spread along it
# =============================================================================

# Global placement does not see the regions. It pulls the arbiter, the
# broadcast and the key-set inputs of copies 2 and 6 toward the middle of the
# spine, where every request bus meets, and the legalizer then keeps them
# there. In T8 the region was 64 um wide and 35% filled, but its cells stood
# at 45 to 62% of the rows between x = 290 and 320 um and at 2 to 12% from
# x = 320 to 335 um; after the tree and the hold repair that spot held 64 to
# 74% with 20 to 27 pins a square um, and 880 of the router's 888 markers
# after its iteration 5 lay inside it (runs: top_t8).
#
# An even fill of the whole region (T9) made the nets longer along the
# spine, whose 12 um height leaves few horizontal tracks: the first global
# route grew from 253,352 um to 277,356 um and ended with 19 overflowed
# edges at x = 280 to 300 um. The step therefore moves each row only half
# way: the cells keep their row and their order, and the row's fill along x
# becomes the mean of the placed fill and an even one. T8's densest 5 um
# bin (62% at placement, region mean 34%) then comes to about 48%, the fill
# of T8's bins that held no router marker (45 to 47%). The cells stay on the
# site grid and clear of each other by the one site of padding a side that
# join_regions.tcl gives them, so the legalizer has only the tap cells to
# step round. (A spread along x alone, off the rows, was undone by the
# legalizer, which piled the cells at both ends of the region.) The step
# runs once, before the placement's legalization; repair cells added later
# are legalized near their nets by join_regions.tcl.
set spread_share 0.5
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spread_group "NULL"
foreach group [$block getGroups] {
  if { [$group getName] eq "centre" } {
    set spread_group $group
  }
}
if { $spread_group eq "NULL" } {
  utl::error FLW 971 "spread_centre: no centre group"
}
set spread_box [lindex [[$spread_group getRegion] getBoundaries] 0]
set spread_x0 [$spread_box xMin]
set spread_x1 [$spread_box xMax]

# Rows of the region, by their origin
set spread_rows {}
set spread_site 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [$spread_box yMin] || [$box yMax] > [$spread_box yMax] } {
    continue
  }
  if { [$box xMax] <= $spread_x0 || [$box xMin] >= $spread_x1 } {
    continue
  }
  lappend spread_rows [list [$box yMin] [$box yMax] [lindex [$row getOrigin] 0]]
  set spread_site [[$row getSite] getWidth]
}
if { [llength $spread_rows] == 0 } {
  utl::error FLW 972 "spread_centre: no row in the centre region"
}
set spread_pad [expr { 2 * $spread_site }]

# Each movable cell goes to the row that holds its centre
set spread_cells [dict create]
foreach inst [$spread_group getInsts] {
  if { [$inst isFixed] || ![[$inst getMaster] isCore] } {
    continue
  }
  set box [$inst getBBox]
  set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set row_y ""
  foreach row $spread_rows {
    lassign $row y0 y1
    if { $cy >= $y0 && $cy < $y1 } {
      set row_y $y0
    }
  }
  if { $row_y eq "" } {
    continue
  }
  # A cell placed past either end of the region counts as at that end
  set width [expr { [$box xMax] - [$box xMin] }]
  set left [expr { min(max([$box xMin], $spread_x0), $spread_x1 - $width - $spread_pad) }]
  dict lappend spread_cells $row_y [list $left $width $inst]
}

# Cell width (with its padding) placed left of x in one row
proc spread_placed_left { cells pad x } {
  set total 0.0
  foreach cell $cells {
    lassign $cell left width
    set right [expr { $left + $width + $pad }]
    if { $x >= $right } {
      set total [expr { $total + $width + $pad }]
    } elseif { $x > $left } {
      set total [expr { $total + $x - $left }]
    }
  }
  return $total
}

set spread_moved 0
set spread_fullest 0.0
set spread_largest 0.0
set spread_span [expr { $spread_x1 - $spread_x0 }]
dict for {row_y cells} $spread_cells {
  set cells [lsort -integer -index 0 $cells]
  set taken 0
  foreach cell $cells {
    incr taken [expr { [lindex $cell 1] + $spread_pad }]
  }
  set fill [expr { double($taken) / $spread_span }]
  if { $fill > $spread_fullest } {
    set spread_fullest $fill
  }
  if { $taken > $spread_span } {
    utl::warn FLW 973 "spread_centre: row at [expr { $row_y / double($dbu) }] um is overfull, left as placed"
    continue
  }
  # The blended fill left of x is share * even + (1 - share) * placed; each
  # cell goes where that fill equals the width of the cells before it.
  set before 0
  set next_free $spread_x0
  foreach cell $cells {
    lassign $cell x width inst
    set low  [expr { double($spread_x0) }]
    set high [expr { double($spread_x1) }]
    for {set step 0} {$step < 40} {incr step} {
      set mid [expr { ($low + $high) / 2.0 }]
      set even [expr { $taken * ($mid - $spread_x0) / double($spread_span) }]
      set blended [expr { $spread_share * $even +
                          (1.0 - $spread_share) * [spread_placed_left $cells $spread_pad $mid] }]
      if { $blended < $before } {
        set low $mid
      } else {
        set high $mid
      }
    }
    # The padded footprint starts on a site at or after the previous one's end
    set start [expr { max($low, $next_free) }]
    set sites [expr { int(ceil(($start - $spread_x0) / double($spread_site) - 1e-6)) }]
    set new_x [expr { $spread_x0 + ($sites + 1) * $spread_site }]
    set shift [expr { abs($new_x - $x) / double($dbu) }]
    if { $shift > $spread_largest } {
      set spread_largest $shift
    }
    $inst setLocation $new_x $row_y
    set next_free [expr { $new_x - $spread_site + $width + $spread_pad }]
    incr before [expr { $width + $spread_pad }]
    incr spread_moved
  }
  if { $next_free > $spread_x1 } {
    utl::warn FLW 974 "spread_centre: row at [expr { $row_y / double($dbu) }] um ends [expr { ($next_free - $spread_x1) / double($dbu) }] um past the region"
  }
}
puts [format "Centre spread: %d cells in %d rows, fullest row %.0f%%, largest move %.1f um" \
  $spread_moved [dict size $spread_cells] [expr { 100.0 * $spread_fullest }] $spread_largest]
