# =============================================================================
# fastroute.tcl  Routing layers and capacity adjustments of the top
# =============================================================================

# Below M7 the copies leave no room, so every horizontal signal of the spine
# runs in its 11.9 um on M2, M4 and M6. About 600 nets cross the spine between
# the west repeater and the centre (x = 280 um), against some 610 tracks there
# at the platform's 25% derating, and global routing spilled over the copies
# (13,811 gcells after five rounds, 4,996 after ten at 5% above M2). At 10%
# on M2 and none above, 384 gcells were left after 15 rounds, all in the spine
# beside the broadcast pins of u_part1 and u_part5, so M2 is not derated
# either.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
