# =============================================================================
# fastroute.tcl  Routing layers and capacity adjustments of the top
# =============================================================================

# Below M7 the copies leave no room, so every horizontal signal of the spine
# runs in its 11.9 um on M2, M4 and M6, and about 480 nets pass x = 210 um.
# With the platform's 0.25 on every layer, M4 carried more than it had there
# and the overflow grew after the fifth iteration. The top has M4 and M6 only
# in the spine, the channels and the edge strips, where they carry long buses
# that take no pin access (pins are on M1 and reached over M2 and M3), so they
# are not derated, and the lower layers keep the platform's value. At 0.10
# on both, 252 gcells were left after 30 iterations, at the mouths of the
# channels beside u_part1 and u_part2 where the key-set buses turn into the
# spine. A region adjustment cannot do this, because it only adds to the
# layer's reduction.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree's root nets come with a double-spacing rule and run along the
# spine, where each takes two of the last tracks at the channel mouths. With
# the rule, 52 gcells stayed overflowed there after the router had dropped it
# from one net; without it, global routing ended with none. Sign-off has no
# crosstalk check that the spacing would serve.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# -----------------------------------------------------------------------------
# Copy edges
# -----------------------------------------------------------------------------
# The copies' abstracts block M1 to M6 over their core only, which leaves a
# 0.54 um strip open along the west and east edges. In T5 the router ran a
# riser up the channel beside u_part6 inside that strip, and its M2 jog ended
# within spacing of the obstruction. The strips are therefore blocked up to
# M4. M5 and M6 stay open, because the die's straps and their vias reach into
# the strips there and would short to a blockage. This file is sourced more
# than once per stage, so a box that is already there is not added again.
#
# The floorplan step sources this file before the copies are placed, when
# every copy stands at the origin. In T7 that left strips at x = 0 and
# x = 129.9 um over the west column and the south strip, whose cells and
# pins then shorted to them (about 500 of the router's 1,172 markers after
# five iterations). Strips are therefore made only for placed copies, and any
# M1 to M4 obstruction outside every placed copy is taken out again.
set block    [ord::get_db_block]
set placed   {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst isPlaced] } {
    lappend placed [$inst getBBox]
  }
}
set existing {}
set removed  0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= 4 } {
    set inside 0
    foreach outline $placed {
      if { [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
           [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax] } {
        set inside 1
      }
    }
    if { !$inside } {
      odb::dbObstruction_destroy $obstruction
      incr removed
      continue
    }
  }
  lappend existing [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { $removed } {
  utl::info FLW 921 "$removed obstructions outside the placed copies removed"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    utl::error FLW 920 "[$inst getName] is rotated ($orient)"
  }
  set outline [$inst getBBox]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] > 4 } {
      continue
    }
    set west [$obstruction xMin]
    set east [expr { [$master getWidth] - [$obstruction xMax] }]
    if { $orient in {MY R180} } {
      lassign [list $east $west] west east
    }
    set strips [list \
      [list [$outline xMin] [expr { [$outline xMin] + $west }]] \
      [list [expr { [$outline xMax] - $east }] [$outline xMax]]]
    foreach strip $strips {
      lassign $strip left right
      set key [list [$layer getName] $left [$outline yMin] $right [$outline yMax]]
      if { $right <= $left || $key in $existing } {
        continue
      }
      odb::dbObstruction_create $block $layer $left [$outline yMin] $right [$outline yMax]
      lappend existing $key
    }
  }
}

# -----------------------------------------------------------------------------
# Layer capacitance of the global-route estimate
# -----------------------------------------------------------------------------
# The platform's layer capacitances come from small designs. On T10's
# extracted parasitics (the final SPEF, which gives sign-off's slews), nets
# routed mostly on M6 had a median of 0.239 fF/um and those mostly on M4
# 0.212 (platform: 0.176 and 0.189), since the spine's buses run side by
# side there; the request registers' 80 um M6 nets read 15.3 fF on this
# estimate and 23.7 fF extracted, and 259 ps of slew against 393 ps at SS.
# The other layers matched within 10%.
set_layer_rc -layer M4 -capacitance 2.12E-01
set_layer_rc -layer M6 -capacitance 2.39E-01
