# =============================================================================
# footprint.tcl  Copies, pins and regions of the top
# =============================================================================

source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1

# -----------------------------------------------------------------------------
# Partition copies
# -----------------------------------------------------------------------------
# North row R0 with the core edge up, south row MX with the core edge down.
# u_part0 to u_part3 serve cores 0 to 3 from west to east in the north row,
# u_part4 to u_part7 cores 4 to 7 in the south row.
for {set index 0} {$index < 8} {incr index} {
  lassign $floorplan(u_part$index) x y orientation
  place_macro -macro_name u_part$index -location [list $x $y] -orientation $orientation
  [$block findInst u_part$index] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pin spreading
# -----------------------------------------------------------------------------
proc on_track { value pitch offset } {
  return [expr { round(($value - $offset) / $pitch) * $pitch + $offset }]
}

# The die grid's M5 straps (pdn.tcl: VSS centred on 1.35 um and VDD beside
# it, each 0.12 um wide and 0.072 um apart, every 5.4 um) run to the die edge
# through the strips. A north or south pin on M5 within reach of one shorted
# to it in the router, so each such pin moves along its tracks until its
# edge is 0.1 um clear of both. T4's floorplan took the pair to start at the
# offset rather than 0.06 um before it, and 98 pins stood 0.054 to 0.066 um
# from a strap.
set ::m5_strap_start [expr { 1.35 - 0.06 }]
set ::m5_strap_span  0.312
set ::m5_strap_pitch 5.4
set ::m5_strap_clear [expr { 0.1 + 0.012 }]

proc strap_clear { x } {
  global m5_strap_start m5_strap_span m5_strap_pitch m5_strap_clear
  set phase [expr { fmod($x - $m5_strap_start + $m5_strap_clear + $m5_strap_pitch * 100, $m5_strap_pitch) }]
  return [expr { $phase > $m5_strap_span + 2 * $m5_strap_clear }]
}

proc clear_of_straps { x } {
  for {set shift 0} {$shift < 20} {incr shift} {
    foreach candidate [list [expr { $x + $shift * 0.048 }] [expr { $x - $shift * 0.048 }]] {
      if { [strap_clear $candidate] } {
        return $candidate
      }
    }
  }
  utl::error FLW 902 "no track clear of the M5 straps near x $x"
}

proc spread_pins { names layer side low high } {
  upvar 1 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($high - $low) / $count }]

  # North and south pins take only tracks clear of the M5 straps
  set tracks {}
  if { $side != "west" } {
    set first [on_track $low 0.048 0.012]
    for {set track 0} {$first + $track * 0.048 <= $high} {incr track} {
      set x [expr { round(($first + $track * 0.048) * 1000) / 1000.0 }]
      if { $x >= $low && [strap_clear $x] } {
        lappend tracks $x
      }
    }
    if { [llength $tracks] < $count } {
      utl::error FLW 903 "$count pins but [llength $tracks] clear tracks from $low to $high"
    }
  }

  set index 0
  foreach name $names {
    set along [expr { $low + $step * ($index + 0.5) }]
    if { $side != "west" } {
      set along [lindex $tracks [expr { int(($index + 0.5) * [llength $tracks] / $count) }]]
    }
    switch $side {
      north {
        set location [list $along $die_y1]
        set size {0.024 0.2}
      }
      south {
        set location [list $along $die_y0]
        set size {0.024 0.2}
      }
      west {
        set location [list $die_x0 [on_track $along 0.048 0.012]]
        set size {0.2 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# -----------------------------------------------------------------------------
# Core ports over their copy
# -----------------------------------------------------------------------------
# Every lookup, miss and fill port lies straight above (or below) the pin of
# its copy, so the wire between them passes only the port buffer in the strip.
array set channel_pins {}
set west_pins    {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { ![regexp {^core([0-7])_(lk[01]_.*|miss.*|fill.*)$} $name -> core part_pin] } {
    if { [regexp {^core([0-7])_ks} $name -> core] } {
      lappend channel_pins($core) $name
    } elseif { [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit >= 5 } {
      lappend channel_pins([expr { ($bit - 5) / 4 }]) $name
    } else {
      lappend west_pins $name
    }
    continue
  }

  set inst  [$block findInst u_part$core]
  set iterm [$inst findITerm $part_pin]
  if { $iterm == "NULL" || [$iterm getNet] != [$bterm getNet] } {
    utl::error FLW 901 "port $name does not connect straight to u_part$core/$part_pin"
  }
  set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box   [$iterm getBBox]
  set x     [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  if { $layer == "M5" } {
    set x [clear_of_straps $x]
  }
  set y     [expr { $core < 4 ? $die_y1 : $die_y0 }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.2} \
    -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Key-set and copy scan ports over the channel west of each copy
# -----------------------------------------------------------------------------
for {set core 0} {$core < 8} {incr core} {
  set column [expr { $core % 4 }]
  set copy_x [lindex $floorplan(u_part$core) 0]
  set low    [expr { $column == 0 ? 0.0 : $copy_x - $floorplan(channel) }]
  set side   [expr { $core < 4 ? "north" : "south" }]
  spread_pins [lsort -dictionary $channel_pins($core)] M5 $side [expr { $low + 0.5 }] \
    [expr { $copy_x - 0.5 }]
}

# -----------------------------------------------------------------------------
# Block-wide ports on the west edge
# -----------------------------------------------------------------------------
# AHB and hclk above the spine, core clock, reset and test at the spine,
# key commit below it.
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set north_band {}
set spine_band {}
set south_band {}
foreach name [lsort -dictionary $west_pins] {
  if { [regexp {^(hclk|hrst_n)$} $name] } {
    set north_band [linsert $north_band 0 $name]
  } elseif { [regexp {^ahb_} $name] } {
    lappend north_band $name
  } elseif { [regexp {^kc_} $name] } {
    lappend south_band $name
  } else {
    lappend spine_band $name
  }
}
spread_pins $north_band M4 west [expr { $spine_y1 + 1.0 }] [expr { $die_y1 - $floorplan(strip) }]
spread_pins $spine_band M4 west $spine_y0 $spine_y1
spread_pins $south_band M4 west $floorplan(strip) [expr { $spine_y0 - 1.0 }]

# -----------------------------------------------------------------------------
# Regions of the spine and the west end
# -----------------------------------------------------------------------------
# Each unit of the key-change loop is held to its place on the spine, the
# repeaters at the quarter points and the arbiter and reset pipeline at the
# centre, and the AHB front end and commit queue to the west end. A cell joins
# the first region whose pattern matches its name. The placer cannot spread
# cells that are left outside every region while their nets pull them into
# one, so the top's own glue (test enable, scan tie-offs) joins the west end
# beside the test ports.
foreach region $floorplan(regions) {
  lassign $region name x0 y0 x1 y1 patterns
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group($name) [odb::dbGroup_create $db_region $name]
  set members($name) 0
}

proc region_by_name { name } {
  upvar 1 floorplan floorplan
  foreach region $floorplan(regions) {
    foreach pattern [lindex $region 5] {
      if { [regexp $pattern $name] } {
        return [lindex $region 0]
      }
    }
  }
  return west_end
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

set cells {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || ![[$inst getMaster] isCore] } {
    continue
  }
  lappend cells $inst
  set home([$inst getName]) [region_by_name [$inst getName]]
}

# A unit whose registers stand in more than one region (a repeater, a
# key-set relay) has gates that the names alone would send to the wrong one:
# the inverter behind a quarter-point flop belongs to the centre by name and
# carried every broadcast bit there and back along the spine. Such gates
# follow the register they feed, else the one that feeds them.
foreach inst $cells {
  if { [is_register $inst] } {
    set unit [lindex [split [$inst getName] /] 0]
    dict lappend unit_regions $unit $home([$inst getName])
  }
}
set split_units {}
dict for {unit names} $unit_regions {
  if { [llength [lsort -unique $names]] > 1 } {
    lappend split_units $unit
  }
}

proc neighbour_regions { inst direction } {
  upvar 1 home home settled settled
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { ($direction == "loads" && ![$iterm isOutputSignal]) ||
         ($direction == "drivers" && ![$iterm isInputSignal]) } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer == $inst || ![info exists settled([$peer getName])] } {
        continue
      }
      if { ($direction == "loads" && [$other isInputSignal]) ||
           ($direction == "drivers" && [$other isOutputSignal]) } {
        lappend found $home([$peer getName])
      }
    }
  }
  return [lsort -unique $found]
}

foreach inst $cells {
  if { [is_register $inst] || ![regexp {/_\d+_$} [$inst getName]] ||
       [lindex [split [$inst getName] /] 0] ni $split_units } {
    set settled([$inst getName]) 1
  } else {
    lappend loose $inst
  }
}
set followed 0
for {set pass 0} {$pass < 3 && [info exists loose]} {incr pass} {
  set placed {}
  foreach inst $loose {
    set regions [neighbour_regions $inst loads]
    if { [llength $regions] != 1 } {
      set regions [neighbour_regions $inst drivers]
    }
    if { [llength $regions] == 1 } {
      lappend placed [list $inst [lindex $regions 0]]
    }
  }
  foreach entry $placed {
    lassign $entry inst region
    set home([$inst getName]) $region
    set settled([$inst getName]) 1
    incr followed
  }
  set remaining {}
  foreach inst $loose {
    if { ![info exists settled([$inst getName])] } {
      lappend remaining $inst
    }
  }
  set loose $remaining
}
puts "Region follow: [llength $split_units] split units, $followed gates follow their registers"

foreach inst $cells {
  set found $home([$inst getName])
  $group($found) addInst $inst
  incr members($found)
}
foreach region $floorplan(regions) {
  set name [lindex $region 0]
  puts [format "Region %-10s %5d instances" $name $members($name)]
}

# The port buffers join the strip on their own edge, or the west end for
# west-edge ports, once they exist.
set strip [expr { round($floorplan(strip) * $dbu) }]
foreach {name y0 y1} [list south_strip [$die yMin] [expr { [$die yMin] + $strip }] \
                        north_strip [expr { [$die yMax] - $strip }] [$die yMax]] {
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [$die xMin] $y0 [$die xMax] $y1
  odb::dbGroup_create $db_region $name
}
