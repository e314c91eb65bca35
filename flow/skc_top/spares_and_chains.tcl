# =============================================================================
# spares_and_chains.tcl  Spare groups, then chains, after global placement
# =============================================================================

# The centre's placement blockage (port_buffers.tcl) served global
# placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(TOP_FLOW_DIR)/spares.tcl
source $::env(TOP_FLOW_DIR)/chains.tcl
