# =============================================================================
# spares_and_chains.tcl  Spare groups, then chains, after global placement
# =============================================================================

source $::env(TOP_FLOW_DIR)/spares.tcl
source $::env(TOP_FLOW_DIR)/chains.tcl
