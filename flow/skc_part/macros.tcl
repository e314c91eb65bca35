# =============================================================================
# macros.tcl  Tag and key SRAMs into their slots
# =============================================================================

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAMs by master, bank 0 first
# -----------------------------------------------------------------------------
# Instance names carry the bank ahead of anything else that differs, so a
# dictionary sort lists bank 0's macros first.
set found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    dict lappend found [$master getName] [$inst getName]
  }
}

set slots_of [dict create]
foreach slot $floorplan_macros {
  dict lappend slots_of [lindex $slot 1] $slot
}

dict for {master slots} $slots_of {
  set names [expr {[dict exists $found $master] ? [lsort -dictionary [dict get $found $master]] : {}}]
  if {[llength $names] != [llength $slots]} {
    utl::error FLW 911 "[llength $names] instances of $master for [llength $slots] slots"
  }

  # -----------------------------------------------------------------------------
  # Place, turn and fix
  # -----------------------------------------------------------------------------
  foreach name $names slot $slots {
    lassign $slot slot_name master bank orient x y
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 912 "$name into $slot_name at $x $y $orient"
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# The rows are cut the same distance from each macro; the blockage also keeps
# global placement out, so the halo's cells do not pile up at its edge.
set core [$block getCoreArea]
set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keep_out_x, [$core xMin])}] [expr {max([$box yMin] - $keep_out_y, [$core yMin])}] \
    [expr {min([$box xMax] + $keep_out_x, [$core xMax])}] [expr {min([$box yMax] + $keep_out_y, [$core yMax])}]
}
