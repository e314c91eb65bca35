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
