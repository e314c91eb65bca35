# =============================================================================
# bumps.tcl  Supply bump feed points on the M9 mesh
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr { [$die dx] / double($dbu) }]
set die_h [expr { [$die dy] / double($dbu) }]

# -----------------------------------------------------------------------------
# M9 strap centres by net
# -----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps($net_name) [list \
        [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  if { [llength $straps($net_name)] == 0 } {
    utl::error FLW 910 "no M9 straps on $net_name"
  }
}

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------
# Each net has a bump every 50 um in both directions. The two nets alternate
# along x, 25 um apart, and the array is centred on the die. A bump feeds the
# strap of its own net nearest to its centre.
set pitch   50.0
set columns [expr { int(floor($die_w / ($pitch / 2))) }]
set rows    [expr { int(floor($die_h / $pitch)) }]
set x0      [expr { ($die_w - ($columns - 1) * $pitch / 2) / 2 }]
set y0      [expr { ($die_h - ($rows - 1) * $pitch) / 2 }]

set points {}
for {set column 0} {$column < $columns} {incr column} {
  set net_name [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
  set bump_x   [expr { $x0 + $column * $pitch / 2 }]
  for {set row 0} {$row < $rows} {incr row} {
    set bump_y [expr { $y0 + $row * $pitch }]
    set best {}
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_y0 strap_y1
      if { $bump_y < $strap_y0 || $bump_y > $strap_y1 } {
        continue
      }
      set distance [expr { abs($strap_x - $bump_x) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $strap_x]
      }
    }
    if { $best == {} } {
      utl::error FLW 911 "no $net_name strap under the bump at $bump_x $bump_y"
    }
    lappend points [list $net_name M9 [format %.3f [lindex $best 1]] [format %.3f $bump_y]]
  }
}

# -----------------------------------------------------------------------------
# Feed point list
# -----------------------------------------------------------------------------
set file [open $::env(TOP_BUMP_FILE) w]
foreach net_name {VDD VSS} {
  set entries {}
  foreach point $points {
    lassign $point name layer x y
    if { $name == $net_name } {
      lappend entries "\[\"$layer\", $x, $y\]"
    }
  }
  puts $file "sources.$net_name = \[[join $entries {, }]\]"
  puts "Bumps on $net_name: [llength $entries]"
}
close $file
