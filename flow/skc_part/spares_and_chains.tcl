# =============================================================================
# spares_and_chains.tcl  Spare groups, then chains, after global placement
# =============================================================================

source $::env(PART_FLOW_DIR)/spares.tcl
source $::env(PART_FLOW_DIR)/chains.tcl
source $::env(PART_FLOW_DIR)/supplies.tcl
