# =============================================================================
# spares.tcl  Spare groups along the spine and the west end
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(TOP_FLOORPLAN_TCL)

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
set tie_cell TIELOx1_ASAP7_75t_R
set reach    30.0

# The tree and hold repair add about half again to the placed cell area, and
# the share is judged on the routed design, so the groups are counted here
# against a larger share of the placed area. At 3% (24 groups) T10's routed
# design held 1.96% (33.9 of 1,729.7 um2, the placed area times 1.51), so
# the count is taken at 3.5%.
set share 0.035

# -----------------------------------------------------------------------------
# Cell area, flops and the free registers of regs
# -----------------------------------------------------------------------------
# CTRL and STATUS run on the free clock, so a flop for a later status bit
# must hang on an ungated leaf. Before the tree that is the clk port's net.
set free_clock [[$block findBTerm clk] getNet]
set cell_area 0.0
set working_flops {}
set free_regs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match SDFH* [$master getName]] } {
    lappend working_flops $inst
    if { [string match u_regs/* [$inst getName]] && [[$inst findITerm CLK] getNet] == $free_clock } {
      lappend free_regs $inst
    }
  }
}
if { [llength $free_regs] == 0 } {
  utl::error FLW 970 "no regs flop on the free clock"
}

set group_area [expr { double([[$db findMaster $tie_cell] getWidth]) * [[$db findMaster $tie_cell] getHeight] }]
foreach {kind cell} $group_cells {
  set master [$db findMaster $cell]
  set group_area [expr { $group_area + double([$master getWidth]) * [$master getHeight] }]
}
set group_area  [expr { $group_area / $dbu / $dbu }]
set group_count [expr { int(ceil($share * $cell_area / $group_area)) }]

# -----------------------------------------------------------------------------
# Places: along the spine and the west end, the rest beside regs
# -----------------------------------------------------------------------------
# A spine 12 um high leaves 24 um of reach along it, so groups on its middle
# line cover it at a pitch of 48 um, less 2 um each side for legalization.
# The west end is covered the same way along its length.
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1
set places {}

set spine_y  [expr { ($spine_y0 + $spine_y1) / 2 }]
set margin   2.0
set columns  [expr { int(ceil(($spine_x1 - $spine_x0) / (2 * ($reach - $margin - ($spine_y1 - $spine_y0) / 2)))) }]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr { $spine_x0 + ($column + 0.5) * ($spine_x1 - $spine_x0) / $columns }]
  lappend places [list $x $spine_y $free_clock auto]
}

set west_x [expr { $floorplan(west) / 2 }]
set west_y0 [expr { $die_y0 + $floorplan(strip) }]
set west_y1 [expr { $die_y1 - $floorplan(strip) }]
set rows    [expr { int(ceil(($west_y1 - $west_y0) / (2 * ($reach - $margin - $floorplan(west) / 2)))) }]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr { $west_y0 + ($row + 0.5) * ($west_y1 - $west_y0) / $rows }]
  lappend places [list $west_x $y $free_clock auto]
}

set sum_y 0
foreach inst $free_regs {
  incr sum_y [lindex [$inst getLocation] 1]
}
set regs_y [expr { double($sum_y) / [llength $free_regs] / $dbu }]
set extra  [expr { max(2, $group_count - [llength $places]) }]
for {set index 0} {$index < $extra} {incr index} {
  set offset [expr { ($index / 2 + 1) * 2.0 * ($index % 2 ? 1 : -1) }]
  lappend places [list $west_x [expr { $regs_y + $offset }] $free_clock free]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# Inputs are tied low and the gates are dont_touch. The flops take the scan
# enable of the nearest working flop and join the chains after this. They stay free of dont_touch,
# because such a flop stops the tree builder.
proc region_at { x y } {
  upvar 1 block block dbu dbu
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
           $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# The flops take the ungated clock of the nearest working flop's domain. A
# top clock gate serves one unit, so a spare on its net would stretch the
# gated tree along the spine.
proc port_clock { iterm } {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return $net
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set iterm [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
    if { $iterm == "NULL" } {
      break
    }
  }
  utl::error FLW 972 "no clock port behind [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getName]"
}

set untouchable {}
set group_index 0
foreach place $places {
  lassign $place x y clock choice
  set prefix spare_[format %02d $group_index]
  set location [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]

  set nearest ""
  set best 1e12
  foreach flop $working_flops {
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - [lindex $location 0]) + abs($fy - [lindex $location 1]) }]
    if { $distance < $best } {
      set best $distance
      set nearest $flop
    }
  }
  if { $choice == "auto" } {
    set clock [port_clock [$nearest findITerm CLK]]
  }
  set scan_enable [[$nearest findITerm SE] getNet]
  set region_group [region_at $x $y]

  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set group_members [list $tie]
  lappend untouchable $tie

  foreach {kind cell} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
        continue
      }
      switch [$mterm getName] {
        CLK     { $iterm connect $clock }
        SE      { $iterm connect $scan_enable }
        default { $iterm connect $low }
      }
    }
    lappend group_members $inst
    if { ![string match flop* $kind] } {
      lappend untouchable $inst
    }
  }

  foreach inst $group_members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if { $region_group != "" } {
      $region_group addInst $inst
    }
  }
  incr group_index
}

# Supplies first: global_connect leaves dont_touch cells alone.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

utl::info FLW 971 [format "%d spare groups (%.1f um2) for %.0f um2 of cells, %d beside regs on the free clock" \
  [llength $places] [expr { [llength $places] * $group_area }] $cell_area $extra]
