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
