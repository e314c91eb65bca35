# =============================================================================
# report_place.tcl  Placed timing, loop spans and layout picture
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_top_place.rpt w]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
source $::env(TOP_FLOORPLAN_TCL)
set die [$block getDieArea]
puts $report [format "%-28s %.3f x %.3f um" "die" [expr { [$die dx] / double($dbu) }] \
  [expr { [$die dy] / double($dbu) }]]
puts $report [format "%-28s %.3f um" "west end" $floorplan(west)]
puts $report [format "%-28s %.3f um" "channel" $floorplan(channel)]
puts $report [format "%-28s %.3f um" "strip" $floorplan(strip)]
lassign $floorplan(spine) x0 y0 x1 y1
puts $report [format "%-28s %.3f um" "spine" [expr { $y1 - $y0 }]]

# Gaps between neighbouring copies, measured on the placed database
set copies {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "skc_part" } {
    set box [$inst getBBox]
    lappend copies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] \
      [$inst getOrient]]
  }
}
foreach copy [lsort -index 4 $copies] {
  lassign $copy cx0 cy0 cx1 cy1 name orient
  puts $report [format "%-28s %8.3f %8.3f  %s" $name [expr { $cx0 / double($dbu) }] \
    [expr { $cy0 / double($dbu) }] $orient]
}
set widest 0
foreach row_y [lsort -unique -integer [lmap copy $copies { lindex $copy 1 }]] {
  set row [lsort -integer -index 0 [lmap copy $copies {
    expr { [lindex $copy 1] == $row_y ? $copy : [continue] }
  }]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [expr { ([lindex $row $index 0] - [lindex $row [expr { $index - 1 }] 2]) / double($dbu) }]
    set widest [expr { max($widest, $gap) }]
  }
}
puts $report [format "%-28s %.3f um" "widest gap between copies" $widest]

# -----------------------------------------------------------------------------
# Spans of the key-change loop and the other spine paths
# -----------------------------------------------------------------------------
# Every endpoint's worst path is filed under the units of its two ends, with
# the distance between the two pins.
proc pin_place { pin } {
  upvar 1 dbu dbu block block
  set term [sta::sta_to_db_pin $pin]
  if { $term == "" || $term == "NULL" } {
    set term [$block findBTerm [get_full_name $pin]]
  }
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [regexp {^u_part[0-9]+/(kcb|kack)} $name -> pin_name] } {
    return "u_part*/$pin_name"
  }
  if { [regexp {^u_part[0-9]+/} $name] } {
    return "u_part*/core"
  }
  if { [regexp {^(u_kc_bcast|u_kc_ack)/(g_repeater)?} $name -> unit repeater] } {
    return [expr { $repeater == "" ? "$unit/centre" : "$unit/repeater" }]
  }
  if { [regexp {^(u_[a-z_]+|g_ks_in)[/.\\\[]} $name -> unit] } {
    return $unit
  }
  if { [regexp {^core[0-7]_(ks)?} $name -> keyset] } {
    return [expr { $keyset == "" ? "port core" : "port core ks" }]
  }
  if { [regexp {^([a-z]+)_} $name -> prefix] } {
    return "port $prefix"
  }
  return "port $name"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
array set worst {}
array set span {}
array set count {}
array set clock_worst {}
foreach path $paths {
  set from [get_property $path startpoint]
  set to   [get_property $path endpoint]
  set key  "[unit_of $from] -> [unit_of $to]"
  lassign [pin_place $from] fx fy
  lassign [pin_place $to] tx ty
  set distance [expr { abs($fx - $tx) + abs($fy - $ty) }]
  set slack [get_property $path slack]
  if { ![info exists worst($key)] || $slack < $worst($key) } {
    set worst($key) $slack
  }
  if { ![info exists span($key)] || $distance > $span($key) } {
    set span($key) $distance
  }
  incr count($key)

  set clock [get_name [get_property $path endpoint_clock]]
  if { ![info exists clock_worst($clock)] || $slack < $clock_worst($clock) } {
    set clock_worst($clock) $slack
  }
}
puts $report ""
foreach clock [lsort [array names clock_worst]] {
  puts $report [format "%-28s %.1f ps" "worst setup slack $clock" $clock_worst($clock)]
}

puts $report ""
puts $report [format "%-44s %6s %10s %10s" "segment" "ends" "slack ps" "span um"]
foreach key [lsort [array names worst]] {
  puts $report [format "%-44s %6d %10.1f %10.1f" $key $count($key) $worst($key) $span($key)]
}

# -----------------------------------------------------------------------------
# Key-change loop, grant to next grant
# -----------------------------------------------------------------------------
# Each segment is timed on its own, since a reset or test path is often the
# worst one into the same register.
proc loop_ends { pattern } {
  if { [string match "pins *" $pattern] } {
    return [get_pins [lindex $pattern 1]]
  }
  set found {}
  foreach cell [all_registers] {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  return $found
}

set segments {
  "grant to broadcast"          {^u_ks_arb/}                    {^u_kc_bcast/(?!g_repeater)}
  "broadcast to repeater"       {^u_kc_bcast/(?!g_repeater)}    {^u_kc_bcast/g_repeater}
  "repeater to copy"            {^u_kc_bcast/g_repeater}        {pins u_part*/kcb_*}
  "copy to ack repeater"        {pins u_part*/kack*}            {^u_kc_ack/g_repeater}
  "ack repeater to ack centre"  {^u_kc_ack/g_repeater}          {^u_kc_ack/(?!g_repeater)}
  "collect and grant"           {^u_kc_ack/(?!g_repeater)}      {^u_ks_arb/}
  "arbiter to arbiter"          {^u_ks_arb/}                    {^u_ks_arb/}
  "key-set pin to relay"        {^g_ks_in.*/held}               {^g_ks_in.*/request}
  "key-set relay to arbiter"    {^g_ks_in.*/request}            {^u_ks_arb/}
  "arbiter to take relay"       {^u_ks_arb/}                    {^g_ks_in.*/take_q}
  "take relay to pin"           {^g_ks_in.*/take_q}             {^g_ks_in.*/(held|ks_ready)}
}
puts $report ""
puts $report [format "%-30s %6s %10s %10s  %s" "key-change loop" "ends" "slack ps" "span um" "150 um"]
foreach {segment from_pattern to_pattern} $segments {
  set from [loop_ends $from_pattern]
  set to   [loop_ends $to_pattern]
  if { [llength $from] == 0 || [llength $to] == 0 } {
    puts $report [format "%-30s %6s %10s %10s  %s" $segment 0 - - "no cells"]
    continue
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set segment_slack {}
  set segment_span 0
  foreach path $paths {
    lassign [pin_place [get_property $path startpoint]] fx fy
    lassign [pin_place [get_property $path endpoint]] tx ty
    set segment_span [expr { max($segment_span, abs($fx - $tx) + abs($fy - $ty)) }]
    set slack [get_property $path slack]
    if { $segment_slack == {} || $slack < $segment_slack } {
      set segment_slack $slack
      set segment_worst($segment) [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if { $segment_slack == {} } {
    puts $report [format "%-30s %6d %10s %10s  %s" $segment 0 - - "no path"]
    continue
  }
  puts $report [format "%-30s %6d %10.1f %10.1f  %s" $segment [llength $paths] $segment_slack \
    $segment_span [expr { $segment_span <= 150.0 ? "within" : "over" }]]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
close $report
set report_file $::env(REPORTS_DIR)/3_top_place.rpt
check_setup -verbose >> $report_file
report_tns -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1 >> $report_file
if { [info exists segment_worst(collect\ and\ grant)] } {
  lassign $segment_worst(collect\ and\ grant) grant_from grant_to
  report_checks -path_delay max -from [get_pins $grant_from] -to [get_pins $grant_to] \
    -fields {fanout input_pins} -digits 1 >> $report_file
}
report_design_area >> $report_file
puts [exec cat $report_file]

# -----------------------------------------------------------------------------
# Geometry for the layout picture
# -----------------------------------------------------------------------------
proc microns { box } {
  upvar 1 dbu dbu
  return [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
    [expr { [$box yMax] / double($dbu) }]]
}

set dump [open $::env(REPORTS_DIR)/3_top_place.geometry w]
puts $dump "die [microns [$block getDieArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $dump "region [$region getName] [microns $box]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "skc_part" } {
    puts $dump "copy [$inst getName] [microns [$inst getBBox]] [$inst getOrient]"
  } elseif { [$master getType] == "CORE" } {
    set group [$inst getGroup]
    set kind [expr { $group == "NULL" ? "cell" : [$group getName] }]
    puts $dump "cell $kind [microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $dump [format "pin %.3f %.3f" [expr { [$box xCenter] / double($dbu) }] \
    [expr { [$box yCenter] / double($dbu) }]]
}
set bumps [open $::env(TOP_BUMP_FILE)]
foreach line [split [read $bumps] "\n"] {
  if { [regexp {^sources\.(\w+)} $line -> net_name] } {
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
      puts $dump "bump $net_name $x $y"
    }
  }
}
close $bumps
close $dump
