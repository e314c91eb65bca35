# =============================================================================
# pins.tcl  Core-edge pins north, spine-edge pins south
# =============================================================================

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_south [lindex $floorplan_die 1]
set die_north [lindex $floorplan_die 3]

# M5 tracks start 12 nm from the die edge at a 48 nm pitch.
set track_offset 0.012
set track_pitch  0.048

# -----------------------------------------------------------------------------
# Ports of each group, in the order of its patterns and bus bits
# -----------------------------------------------------------------------------
set all_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_names [$bterm getName]
  }
}
set all_names [lsort -dictionary $all_names]

set placed {}
foreach group $floorplan_pins {
  lassign $group edge from to patterns
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach name $all_names {
      if {[string match $glob $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "pin group $patterns matches no port"
  }

  # -----------------------------------------------------------------------------
  # Even spread over the group's span, on M5 tracks
  # -----------------------------------------------------------------------------
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / $count : 0.0}]
  set y [expr {$edge eq "north" ? $die_north : $die_south}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $names $index] -layer $floorplan_pin_layer \
      -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    lappend placed [lindex $names $index]
  }
}

# -----------------------------------------------------------------------------
# Every signal port has a place
# -----------------------------------------------------------------------------
foreach name $all_names {
  if {$name ni $placed} {
    utl::error FLW 902 "port $name is in no pin group"
  }
}
