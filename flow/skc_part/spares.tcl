# =============================================================================
# spares.tcl  Spare groups for metal-only changes
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit has no MUX2, so AO22, AOI22 and OAI22 stand in for it.
set group_cells {
  nand  NAND2x1_ASAP7_75t_R
  nor   NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  aoi   AOI22x1_ASAP7_75t_R
  oai   OAI22x1_ASAP7_75t_R
  ao    AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}
set tie_cell   TIELOx1_ASAP7_75t_R
set share      0.02
set reach      30.0
set p_register {^g_bank\\?\[(\d)\\?\]\.u_pipe\.p_}

# -----------------------------------------------------------------------------
# Count: 2% of the cell area
# -----------------------------------------------------------------------------
set cell_area 0.0
set flops {}
set p_stage {0 {} 1 {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
    if {[regexp $p_register [$inst getName] -> bank]} {
      dict lappend p_stage $bank $inst
    }
  }
}

set group_area [expr {double([[$db findMaster $tie_cell] getWidth]) * [[$db findMaster $tie_cell] getHeight]}]
foreach {kind cell} $group_cells {
  set master [$db findMaster $cell]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
}
set group_area [expr {$group_area / $dbu / $dbu}]
set group_count [expr {int(ceil($share * $cell_area / $group_area))}]

# -----------------------------------------------------------------------------
# Places: a grid for reach, the rest beside each bank's P stage
# -----------------------------------------------------------------------------
# A grid pitch of 30 um or less in both directions keeps every point of the
# core within 30 um (Manhattan) of a grid point.
set core    [$block getCoreArea]
set columns [expr {int(ceil(([$core dx] / double($dbu)) / $reach))}]
set rows    [expr {int(ceil(([$core dy] / double($dbu)) / $reach))}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places [list \
      [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
  }
}

set extra [expr {max(0, $group_count - [llength $places])}]
foreach bank {0 1} {
  set members [dict get $p_stage $bank]
  if {![llength $members]} {
    utl::error FLW 951 "no P-stage register found for bank $bank"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set here [expr {$extra / 2 + ($bank == 0 ? $extra % 2 : 0)}]
  for {set index 0} {$index < $here} {incr index} {
    set angle [expr {6.2832 * $index / max($here, 1)}]
    lappend places [list \
      [expr {round($centre_x + 4.0 * $dbu * cos($angle))}] \
      [expr {round($centre_y + 4.0 * $dbu * sin($angle))}]]
  }
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# Inputs are tied low and the gates are dont_touch. The flops take the clock
# net of the nearest working flop and join the chains, and are left free,
# because a dont_touch flop stops the clock tree builder.
set scan_enable [[$block findBTerm scan_en] getNet]
set untouchable {}
set group 0
foreach place $places {
  lassign $place x y
  set prefix spare_[format %02d $group]

  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation [expr {round($x)}] [expr {round($y)}]
  $tie setPlacementStatus PLACED
  lappend untouchable $tie

  set nearest ""
  set best 1e12
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set clock [[$nearest findITerm CLK] getNet]

  foreach {kind cell} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK     { $iterm connect $clock }
        SE      { $iterm connect $scan_enable }
        default { $iterm connect $low }
      }
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {![string match flop* $kind]} {
      lappend untouchable $inst
    }
  }
  incr group
}

# Supplies first: global_connect leaves dont_touch cells alone.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

utl::info FLW 952 "[llength $places] spare groups ([format %.1f [expr {[llength $places] * $group_area}]] um2)\
 for [format %.0f $cell_area] um2 of cells"
