# =============================================================================
# floorplan_m7.mk  Bad case: partition settings routing up to M7
# =============================================================================

# check_floorplan.py --config with this file must fail on its routing layers,
# since the partition may route on M1 to M6 only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
