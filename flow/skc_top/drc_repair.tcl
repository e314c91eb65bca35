# =============================================================================
# drc_repair.tcl  Reroute what the detailed router left in violation
# =============================================================================

# In T7 the router's markers fell from 8,088 to 85 over its first 15
# iterations and then stalled: its last passes rip up and reroute the same
# nets in the same few places, the densest bins of the spine (x = 175 to
# 225 um and 300 to 325 um, 65 to 71% cell area in 10 um squares, about 23
# pins a square um). This step reads the router's last report, removes the
# wires of every net that a marker names and of every net with a wire
# within REPAIR_MARGIN_UM of a marker (on the marker's layer or one level
# from it), and routes them again in detail along their stored guides with
# the rest of the wiring held. No cell is added, moved or
# resized. It runs at most REPAIR_ROUNDS rounds and stops once the router
# reports no marker.

# The route stage keeps the router's database and report as
# 5_2_route_router.odb and 5_route_drc_router.rpt; this step reads those and
# writes 5_2_route.odb, so that it can run again without the router.
# Settings: markers within 1 um of a wire select its net, no round by
# default (see below), ten router iterations a round (overridden by
# REPAIR_MARGIN_UM, REPAIR_ROUNDS and REPAIR_ROUTE_ITERATIONS).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_router.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set margin     [expr {round([setting REPAIR_MARGIN_UM 1] * $dbu)}]
# On T10's routed database a new router session worked over the whole die
# from its first pass, whatever was removed: with the 428 nets within 1 um
# of the nine markers it read 2,244 violations after its first iteration and
# 96 after its ninth, and with only the 13 nets that the markers name its
# incremental first pass alone took 11 minutes on 4 threads and left 241.
# The stage therefore runs no round unless REPAIR_ROUNDS asks for one, and
# then passes the router's database on unchanged.
set rounds     [setting REPAIR_ROUNDS 0]
set iterations [setting REPAIR_ROUTE_ITERATIONS 10]
set report $::env(REPORTS_DIR)/5_route_drc_router.rpt

# -----------------------------------------------------------------------------
# The router's report
# -----------------------------------------------------------------------------
# Each marker is 'violation type: TYPE', a 'srcs:' line of net:NAME and
# obstruction entries, an optional comment and 'bbox = (x1, y1) - (x2, y2) on
# Layer L'. A line of another kind fails the step.
proc read_markers {file dbu} {
  if {![file exists $file]} {
    utl::error FLW 970 "drc_repair: the router's report $file is missing"
  }
  set stream [open $file r]
  set markers {}
  set nets {}
  set type ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        } elseif {![string match obstruction* $source] && ![string match inst:* $source] &&
                  ![string match iterm:* $source] && ![string match bterm:* $source]} {
          utl::error FLW 971 "drc_repair: unknown source '$source' in $file"
        }
      }
    } elseif {[regexp {^comment:} $line]} {
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $nets]
    } else {
      utl::error FLW 972 "drc_repair: unparsed line '$line' in $file"
    }
  }
  close $stream
  return $markers
}

# Markers are binned in 5 um squares, so that each wire shape is compared
# with the markers near it only.
proc bin_markers {markers margin dbu} {
  set size [expr {5 * $dbu}]
  set bins [dict create]
  foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2
    for {set bx [expr {($x1 - $margin) / $size}]} {$bx <= ($x2 + $margin) / $size} {incr bx} {
      for {set by [expr {($y1 - $margin) / $size}]} {$by <= ($y2 + $margin) / $size} {incr by} {
        dict lappend bins $bx,$by $marker
      }
    }
  }
  return [list $size $bins]
}

# A layer's level: M<n> is n and the cut V<n> above it n + 0.5
proc layer_level {name} {
  if {[regexp {^M(\d+)$} $name -> n]} {
    return [expr {double($n)}]
  }
  if {[regexp {^V(\d+)$} $name -> n]} {
    return [expr {$n + 0.5}]
  }
  utl::error FLW 977 "drc_repair: unknown layer '$name'"
}

# A shape is near a marker when it lies within the margin of the marker's
# box on the marker's layer or one level above or below it. In T10 the nine
# markers that the router left selected 529 nets when every layer counted,
# most of them passing over on M5 to M7.
proc near_markers {shape level size bins margin} {
  set sx1 [$shape xMin]
  set sy1 [$shape yMin]
  set sx2 [$shape xMax]
  set sy2 [$shape yMax]
  for {set bx [expr {$sx1 / $size}]} {$bx <= $sx2 / $size} {incr bx} {
    for {set by [expr {$sy1 / $size}]} {$by <= $sy2 / $size} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach marker [dict get $bins $bx,$by] {
        lassign $marker type layer x1 y1 x2 y2
        if {abs([layer_level $layer] - $level) > 1.0} continue
        if {$sx2 >= $x1 - $margin && $sx1 <= $x2 + $margin &&
            $sy2 >= $y1 - $margin && $sy1 <= $y2 + $margin} {
          return 1
        }
      }
    }
  }
  return 0
}

proc nets_to_reroute {block markers margin dbu} {
  set chosen [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 6] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 973 "drc_repair: the router's report names net $name, which the database lacks"
      }
      if {![$net isSpecial]} {
        dict set chosen $name $net
      }
    }
  }
  set named [dict size $chosen]
  lassign [bin_markers $markers $margin $dbu] size bins
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $chosen [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set near 0
    while {!$near && [$iterator getNextPath $path]} {
      while {!$near && [$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [layer_level [[$via getBottomLayer] getName]]
          set level [expr {$level + 0.5}]
        } else {
          set level [layer_level [[$shape getTechLayer] getName]]
        }
        set near [near_markers $shape $level $size $bins $margin]
      }
    }
    if {$near} {
      dict set chosen [$net getName] $net
    }
  }
  puts "drc_repair: [llength $markers] markers name $named nets; [expr {[dict size $chosen] - $named}]\
 more have wires within [expr {$margin / double($dbu)}] um of one"
  return $chosen
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state $block]

set markers [read_markers $report $dbu]
puts "drc_repair: the router left [llength $markers] markers"
for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
  set chosen [nets_to_reroute $block $markers $margin $dbu]
  dict for {name net} $chosen {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # The nets are routed again in detail along the guides that the database
  # keeps from the flow's global route. An incremental global route here
  # (T10, twice) removed the wires of 363 and 365 nets that were not chosen,
  # even with one pin of each chosen net held off until the route began, so
  # the step routes no net globally; a chosen net without a guide stops it.
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  dict for {name net} $chosen {
    if {![llength [$net getGuides]]} {
      utl::error FLW 978 "drc_repair: net $name has no global-route guide"
    }
  }

  set report $::env(REPORTS_DIR)/5_repair_drc_$round.rpt
  set start [clock seconds]
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  set stripped 0
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      incr stripped
    }
  }
  if {$stripped} {
    utl::error FLW 974 "drc_repair: the route removed the wires of $stripped nets that were not chosen"
  }
  set markers [read_markers $report $dbu]
  puts "drc_repair: round $round rerouted [dict size $chosen] nets in\
 [expr {[clock seconds] - $start}] s and left [llength $markers] markers"
}

# -----------------------------------------------------------------------------
# Metal only
# -----------------------------------------------------------------------------
set cells_after [cell_state $block]
if {$cells_after ne $cells_before} {
  utl::error FLW 975 "drc_repair: a cell was added, removed, moved or resized"
}
if {![design_is_routed]} {
  utl::error FLW 976 "drc_repair: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_repair_antennas.log
puts "drc_repair: [llength $markers] markers left"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
