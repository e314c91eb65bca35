# =============================================================================
# global_route.tcl  Repair on global-route parasitics
# =============================================================================

# The flow's own repair at this stage legalizes new buffers with its default
# reach, which cannot leave the west end's region, so it is skipped and done
# here with the regions joined first.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design_helper
repair_timing_helper
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
