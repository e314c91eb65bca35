# =============================================================================
# port_buffers.tcl  Port buffers placed in the strips and the west end
# =============================================================================

# Ports are buffered here, ahead of global placement, so that every buffer can
# join a region. The placer does not converge while cells outside the regions
# are pulled into them. The hook runs before the flow sets its dont-use list,
# so it is set here first.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set block [ord::get_db_block]
set die   [$block getDieArea]
set strip_count 0
set west_count  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } {
    set group [$block findGroup west_end]
  } elseif { [$box yMin] == [$die yMin] } {
    set group [$block findGroup south_strip]
  } else {
    set group [$block findGroup north_strip]
  }
  # Clock ports are not buffered, and their nets reach every register.
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isCore] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
    continue
  }
  set inst [lindex $loads 0]
  if { [$inst getGroup] != "NULL" } {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
  if { [$group getName] != "west_end" } {
    incr strip_count
  } else {
    incr west_count
  }
}
puts "Port buffers: $strip_count in the strips, $west_count in the west end"

# -----------------------------------------------------------------------------
# Density at the arbiter's west side
# -----------------------------------------------------------------------------
# All four west key-set buses enter the centre region from the west, and in
# T4 the placer packed its west end (63% of the spine from x = 302 to 312 um
# at global route, with one free site a side) so densely that the router
# left 310 violations there. A blockage with a maximum density of 45% over
# the region's first 14 um, for global placement only, spreads those cells
# (23% there in a placement trial); spares_and_chains.tcl removes it again,
# because the legalizer would take it as a hard blockage.
set centre_region [$block findRegion centre]
if { $centre_region == "NULL" } {
  utl::error FLW 930 "no centre region for the placement blockage"
}
set centre_box [lindex [$centre_region getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set centre_blockage [odb::dbBlockage_create $block \
  [expr { [$centre_box xMin] - round(1.8 * $dbu) }] [$centre_box yMin] \
  [expr { [$centre_box xMin] + round(13.7 * $dbu) }] [$centre_box yMax]]
$centre_blockage setMaxDensity 45
