# =============================================================================
# cts.tcl  Clock tree, constraints again, setup and hold repair
# =============================================================================

# The stock step legalizes the new clock buffers before any hook can run, and
# buffers left outside every region cannot be placed in the west end, which
# is one region from edge to edge. The step is therefore written out here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The stock tree serves the top's registers and clock gates only. The copies
# get their own H-tree after it, balanced at their leaves.
source $::env(TOP_FLOW_DIR)/copy_tree.tcl
detach_copies

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# from M4 upwards, and M5 has 19. Macro sinks (the clock gates) are
# clustered only within 40 um, because the default diameter of 274 um hung
# them on one leaf across a quarter of the die.
set_wire_rc -clock -layer M5
repair_clock_inverters
set cts_args {}
if { [info exists ::env(TOP_CTS_BUFFER_DISTANCE)] && $::env(TOP_CTS_BUFFER_DISTANCE) ne "" } {
  lappend cts_args -distance_between_buffers $::env(TOP_CTS_BUFFER_DISTANCE)
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40 {*}$cts_args
source $::env(TOP_FLOW_DIR)/clock_buffers.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

source $::env(TOP_FLOW_DIR)/late_leaves.tcl
source $::env(TOP_FLOW_DIR)/balance_leaves.tcl

build_copy_tree
balance_copy_leaves
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the SDC can measure only once the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
source $::env(TOP_FLOW_DIR)/copy_hold.tcl
relax_copy_hold
repair_timing_helper
restore_copy_hold
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_metrics 4 "cts final"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
