# =============================================================================
# clock_gates.tcl  Both clock gates at the clock entry
# =============================================================================

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round(0.054 * $dbu)}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 2} {
  utl::error FLW 931 "[llength $gates] clock gates, where two are planned"
}

# -----------------------------------------------------------------------------
# Free sites beside the clock pin
# -----------------------------------------------------------------------------
# The pair goes on one row just above the clk pin, left and right of it, on
# the first stretch of sites that no tap or end cap occupies.
proc blocked {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

lassign $floorplan_clock_gates centre_x row_y
set row_y [expr {round($row_y * $dbu)}]
set width 0
foreach gate $gates {
  incr width [[$gate getMaster] getWidth]
}
set height [[[lindex $gates 0] getMaster] getHeight]
set start  [expr {(round($centre_x * $dbu) - $width / 2) / $site * $site}]

for {set shift 0} {$shift < 200} {incr shift} {
  set x [expr {$start + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $site}]
  if {![blocked $block $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} break
}

# -----------------------------------------------------------------------------
# Place and fix, turned as the row is
# -----------------------------------------------------------------------------
set orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    set orient [$row getOrient]
  }
}

foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setOrient $orient
  $gate setLocation $x $row_y
  $gate setPlacementStatus FIRM
  utl::info FLW 932 "[$gate getName] at [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]"
  incr x [[$gate getMaster] getWidth]
}
