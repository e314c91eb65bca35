# =============================================================================
# pre_detail_place.tcl  Before the placement's legalization
# =============================================================================

# New cells join the nearest region and the centre region's cells are padded
# (join_regions.tcl); then the centre region's cells are spread along it
# (spread_centre.tcl). Later stages source join_regions.tcl alone.
source $::env(TOP_FLOW_DIR)/join_regions.tcl
source $::env(TOP_FLOW_DIR)/spread_centre.tcl
