# =============================================================================
# post_pdn.tcl  Steps after the power grid: bump feed points, centre stacks
# =============================================================================
source $::env(TOP_FLOW_DIR)/bumps.tcl
source $::env(TOP_FLOW_DIR)/centre_vias.tcl
